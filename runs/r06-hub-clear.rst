r06: the hub's missed end-of-sweep clear
========================================

The first whole sign-off of the top (41 minutes on 8 cores) passed placement, grid, routing, lvs,
macros, power, ir, clocks, constrained, exceptions, sdc and slack (setup +23.0 ps, hold +9.6 ps),
and failed among others gatesim on the synthesized netlist in eleven of twelve runs, all at the
same place:

.. code-block:: text

   fail synth/test=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: BENCH ERROR
     test=cases cycle 3867 (3866.500 ns): result record 32 beat 4: expected last 1 data
     00000000000000000000000000013cee, seen last 1 data 00000000000000000014edee000a8354

The mutant check's own unmutated run, on its re-reading of the RTL, failed in the same cycle, while
the bench passed on the RTL in the two-state simulator. The equivalence and RTL checks had proved
the netlist equal to the RTL, so the netlist's behaviour was the design's. Logging the SRAM ports
showed that the second sweep wrote no half-filled words at its end: the list managers had not
flushed, and the drain read stale words of the first sweep.

Cause: the drain's end-of-sweep pulse clears the candidate FIFOs and the list managers, which run
on the hub's gated logic clock. The pulse comes after the drain, when the hub is idle and its
clock is off, so the clear was lost and each list manager kept its "flush finished" state into the
next sweep. The two-state simulator let the gated clock see the pulse; the four-state simulator
(``make check-bench4``) did not, and failed the cases run at the same beat.

Fix: the hub's clock gate also opens for the clear input and for the registered clear in the cycle
after it. All twelve runs then passed in both simulators.

Two earlier guesses did not cure it and are recorded as such: packed arrays on the hub's ports
(kept, as they are harmless), and simulating the hub as written in the mutant check (taken out
again once the cause was found). With the hub simulated as written, the mutant check caught 25 of
30 mutants.

What is still unchecked here: a gate-level run of the routed top after the fix, which the next
whole sign-off gives.
