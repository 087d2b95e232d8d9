r08: bench cases for the mutant survivors, and the throughput window
====================================================================

The top's sign-off of r07 caught 24 of 30 mutants, against a limit of 26, and its workload run
reported 5,338 pairs a kilocycle, above the peak of 5,333 that the architecture allows. This run
changed the testbench and its cases only. The RTL and the layout are as in r07.

Mutant survivors
----------------

We worked each of the six survivors through to the ports before writing a test.

The queue-room term of hub 2's list manager (survivor 3) decides whether the closing walk may write
again. The walk fills the four-entry write queue only when both lanes write a half-filled word at
the same step, which needs odd list lengths on both lanes, and no case had that. The new generated
case ``odd_lists`` gives all 32 i-particles 45 entries in its first sweep and 63 in its second, so
every step of every walk writes two words and has to wait for room. With the mutant the walk
overruns the queue and a list word is lost:

.. code-block:: text

   BENCH ERROR test=cases cycle 14141 (14140.500 ns): result record 190 beat 15: expected last 1
     data 000000000000000000000000000e2ac6, seen last 1 data 0000000000000000ffffffffffffffff

The normalization bit of tile 14's scalar unit (survivor 7) changes the leading-zero count only
when the table product has magnitude 1. Every value of the P0 and P1 tables over all 64 segments
and 1,024 offsets is at least 131,075 and 32,769, so a product is either 0 or at least 2^15, and no
s gives the count that the mutant needs. The spread case already reaches every product length that
occurs. We found this by enumerating the model's tables, which the model's checks hold equal to the
RTL's package, and did not prove it with the equivalence tool.

The saturation of ``SWEEPS`` (survivor 10) is specified in the Interface chapter, under the status
registers: the counters saturate at 2^32 - 1. Reaching it from the ports takes 2^32 sweeps. A
deposit from the testbench is not possible, because the sign-off command's testbench reaches no
further than the ports, and its mutant runs simulate a flattened netlist in which the counter has no
name. This survivor is not tested.

The candidate FIFO hold could not be reached either. A list manager has no stall input, its SRAM
write port takes a word in every cycle, and its lanes keep every FIFO at one entry or less, as the
Top section of the specification derives. Only a stall forced inside the design would fill a FIFO,
which the sign-off runs of the testbench can't do. ``HOLD_CYCLES`` is 0 in every run, and the FIFO's
overflow assertion in the RTL is never exercised with the hold active.

By reasoning, not by proof, the other three survivors change nothing at the ports. The ingress's
wake term (survivor 8) is always 1 when a record is ready, because the record buffer fills one beat
a cycle and was not empty in the cycle before. The reset term of the clock gate of one candidate
FIFO entry (survivor 6) only loads an entry during reset, and every entry is written before it is
read. Bit 1 of tile 3's force slot (survivor 21) is 0 for every pair at two slots.

Throughput window
-----------------

The old window ran from the first beat of the first j record to the first beat of the end record at
the port. At full rate the ingress buffers fill after the first j records and hold the last ones
when the end record is accepted, so the window was 6 cycles short of the j phase of the workload.
The bench now measures over a paced window, from a j record's beat that waited for
``s_axis_tready`` to the beat in the same place of the end record, which must also have waited.
Both lie in the part of the sweep where the port follows the issue engine, and the window is then
exactly 6 cycles a j record. The first version keyed on each record's first beat, which never
waits at full rate, and failed the workload and clustered runs with "no paced window", as it should.

The figures inside the macro come from a probe that binds to the tiles' pins and the top's ports
and that only ``tb/run.sh`` compiles, since the sign-off runs see the ports alone:

.. code-block:: text

   tile window of sweep 1: 35200 pairs in 6626 cycles from the first j beat at a tile's jb_ pins to
     the last of 16 end markers at the cand_ pins
   FIGURE tile_pairs_per_kcycle 5312
   FIGURE fill_cycles 6
   FIGURE flush_cycles 1463

============================== ============== ============== ==============
Figure                         r07            r08            Source
============================== ============== ============== ==============
Mutants caught (all modules)   24 of 30       25 of 30       mutants check
Control mutants                16 of 20       16 of 20       mutants check
Workload, pairs a kilocycle    5,338          5,333          bench check
Clustered                      5,343          5,333          bench check
All neighbors                  5,366          5,333          bench check
Workload over the tile window  \-             5,312          tb/run.sh
Clustered over the tile window \-             5,288          tb/run.sh
All neighbors, tile window     \-             5,192          tb/run.sh
Fill latency, cycles           \-             6              tb/run.sh
Flush latency, cycles          \-             1,463          tb/run.sh
Hold cycles in every run       0              0              bench check
============================== ============== ============== ==============

The clustered and all-neighbors sweeps (512 and 160 j records) show lower rates over the tile
window because it holds the 26 cycles of hub skew and tile pipeline once. Their flush latencies are
2,069 and 2,219 cycles. Nearly all of each flush latency is the drain of the result records.

Runs: ``tb/run.sh`` (twelve runs, 14.7 s of simulation in all, the longest 2.5 s) and the same
twelve runs in the four-state simulator (``make check-bench4``), all passing. The sign-off command
passed lock, design and bench on the top (bench 51 s) and on the tile (41 s), and gatesim (24 of
24, on the r07 netlists) and coverage on the top. Its mutant check on the top took 18 minutes on 4
threads.

Still open: the mutant score of 25 of 30 stays below its limit of 26 after three attempts (the
list-length case, which caught survivor 3, the search for a kernel input, which showed survivor 7
unreachable, and the counter deposit, which the sign-off runs cannot make). The FIFO hold path and
the counters' saturation are not tested.
