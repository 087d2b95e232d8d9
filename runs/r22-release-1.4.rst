r22: release 1.4, the 1.1 GHz grade's hold recovery
====================================================

A fresh clone of commit 0200cdf, with an empty build folder, ran
``make -j4 THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record signoff`` in 90 minutes (01:25 to
02:55 UTC), alone on the machine until 02:22, when the grade tile's release run started beside it. Commit 0200cdf adds only the run record r21, the review rows and
an integration note to commit 3b81b05, which holds every input of the flow. An earlier build of
3b81b05 on another machine was lost with that machine before its release runs ended, and is not
counted. The four release runs then ran on the same build, each into a folder of its own
(``signoff run signoff/LEVEL.toml --release --out build/signoff_release/LEVEL``), the tiles at 4
threads and the tops at 5, two or three at a time. The first release run of ``nfp_top`` was ended
by the OOM killer after its power check, when one of sign-off's processes held 10.7 GB beside three
other runs; it was started again on the same build once the tile's release run had ended, with only
``nfp_top_1100``'s release run beside it.

The layouts of the grade repeat, in every figure read, the trials of r21 that the release carries: the
tile is trial d (flow setup +19.1 ps at SS, hold +7.4 ps at FF, 28,043 cells) and the top trial m
(+19.7 ps, +8.3 ps, 30,684 cells).

.. code-block:: text

   whole runs (make signoff, --record):
   PASS nfp_tile: SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top (exit 0): SIGNOFF OPEN nfp_top (not signed off): 29 passed; open: mutants;
     not applicable: antenna, rebuilt, faults, record
   PASS nfp_tile_1100: SIGNOFF PASS nfp_tile_1100: 28 passed; not applicable: macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top_1100 (exit 0): SIGNOFF OPEN nfp_top_1100 (not signed off): 29 passed;
     open: mutants; not applicable: antenna, rebuilt, faults, record
   PASS checks
   PASS checks_1100
   PASS reference

.. code-block:: text

   release runs (--release, each into build/signoff_release/LEVEL):
   SIGNOFF PASS nfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (drc, record 24 of 24 passed)
   SIGNOFF PASS nfp_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
     (frozen 2 of 2, drc, record 24 of 24 passed)
   SIGNOFF FAIL nfp_top (not signed off): 30 passed; failed: mutants; not applicable: antenna,
     rebuilt, faults (frozen 15 of 15, drc, levels, record 25 of 25 passed; run again, see above)
   SIGNOFF FAIL nfp_top_1100 (not signed off): 30 passed; failed: mutants; not applicable: antenna,
     rebuilt, faults (frozen 4 of 4, drc, levels, record 25 of 25 passed)

``make check-reference`` found the seven views of the 1.0 GHz grade as in
``runs/grade_1000_reference.sha256``, so that grade is still release 1.2's, and the whole runs wrote
its figures into ``runs/signoff.csv`` unchanged. ``make handoff`` wrote the views of both grades
into ``build/handoff`` and ``build/handoff_1100``. The grade tile's hand-off constraints need
``SIGNOFF_CORNER`` in the reader's session (Integration notes).

Sign-off figures of the grade
-----------------------------

=============================== ====================== ====================== =====================
Figure                          r20 (release 1.3.1)    r22 (release 1.4)      Change
=============================== ====================== ====================== =====================
Tile setup at SS                +24.5 ps               +22.9 ps               -1.6 ps
Tile hold, worst corner (FF)    +8.2 ps                +6.7 ps                -1.5 ps
Tile power at TT                7.823 mW               7.815 mW               -0.1%
Tile cell area                  4,219.8 um2            4,194.3 um2            -0.6%
Top setup at SS                 +25.9 ps               +26.9 ps               +1.0 ps
Top hold, worst corner (FF)     +9.4 ps                +5.5 ps                -3.9 ps
Top power at TT, workload       153.52 mW              153.13 mW              -0.3%
Top static IR drop              0.99%                  0.99%                  \-
=============================== ====================== ====================== =====================

The tile's hold by corner in sign-off: SS +17.4 ps, TT +11.0 ps, FF +6.7 ps (r20: 16.4, 14.0 and
8.2), each on a scan path into a flop's SI pin (at FF ``u_control.end_count_q[5]`` into
``u_difference.difference_q[15]``). The top's worst setup path at SS is ``s_axis_tdata[110]`` into the ingress's skid register
(+26.9 ps); ``m_axis_tready`` is no longer the worst. The top's worst hold is at FF,
``m_axis_tready`` into ``u_drain.buffer_count[1]`` (+5.5 ps, with one HB1 hold cell on the path).
Sign-off counts the port's external delay there from ``g_hub[1].u_hub.g_fifo[1].u_fifo.g_entry[8].word[13]``,
clocked at 291.4 ps, and the capture is clocked at 346.0 ps through the drain's gate. The own count
of ``make tready-padding-nfp_top_1100``, on the flow's parasitics and its own reference, reads
+13.3 ps on the same end; the difference between the two counts was not taken apart. The top's hold
at SS is +24.9 ps and at TT +14.6 ps.

Own checks of the grade (``checks_1100``)
-----------------------------------------

Flat timing, both modes, each corner in a session of its own, against the tile's constraints of that
corner:

========== ============ ============ ===================================================================
Corner     Setup        Hold         Worst hold path
========== ============ ============ ===================================================================
SS         +19.1 ps     +10.0 ps     ``m_axis_tready`` into ``u_drain.g_buffer[0].entry_q[120]``
TT         +121.7 ps    +11.7 ps     \-
FF         +166.0 ps    +7.4 ps      \-
========== ============ ============ ===================================================================

r20 read +19.7 ps of setup at SS and hold of +26.8, +14.0 and +8.2 ps. The SS hold fell by
16.8 ps on a path that has no hold cell left at SS: the padding that the repair at the tree put
there, and the reason for step 4 of the job. The shift mode's setup at SS is +225.1 ps.

Delivered minimums at the tile's inputs against the budgets (the same in shift mode):

============== ================== ================== ==================
Class          SS                 TT                 FF
============== ================== ================== ==================
``jb_``        102.2 (87) ps      69.2 (58) ps       53.0 (41) ps
``drain_addr`` 114.3 (100) ps     75.8 (72) ps       58.3 (53) ps
``rst_core_n`` 95.0 (87) ps       61.5 (60) ps       45.7 (45) ps
``clk_en``     97.1 (85) ps       59.0 (55) ps       40.2 (38) ps
============== ================== ================== ==================

The tightest are ``rst_core_n`` at FF (0.7 ps over its budget) and at TT (1.5 ps).
``make check-flat-planted-1100`` failed, as it must, on the ``jb_`` minimum raised to 90 ps at FF
alone, in trial m of r21; it was not run again on this build, whose layout is trial m's.

Hold buffers by class (``checks/hold_classes.py``, cells named ``hold*``), r20's build against r22's:

=============================== ========== ==========
Class                           r20        r22
=============================== ========== ==========
Tile inputs (functional bits)   134        0
Scan paths between leaves       511        395
Other tile paths                91         7
Tile, in all                    736        402
Top nets into the tiles         3          6
Top elsewhere                   4,500      4,335
Top, in all                     4,503      4,341
Grade (sixteen tiles and top)   16,279     10,773
=============================== ========== ==========

``checks/hold_buffers.py``, which counts from each port past its port buffer, found 48 buffers on
16 of the 143 input bits, all ``scan_in``, against 185 on 138 bits in r20: the shift mode's budget of
0 ps calls for them. No functional input bit has one. The top gained three hold cells on nets into
the tiles; the tiles' 2,144 fewer input cells did not move into the top. The scan class keeps 395
cells, whose cause is the chains' short flop-to-flop paths between neighbouring leaves, not the
constraints; the other class fell from 91 to 7 with the repair of missing ends only.

``make tready-padding-nfp_top_1100``: 14 hold cells on ``m_axis_tready``'s 137 hold paths (r20:
160), worst hold at SS +25.7 ps with no hold cell on it (r20: +54.7 ps, 20.7 ps of cells), at FF
+13.3 ps with 10.4 ps of cells (r20: +27.4 ps, 39.4 ps), worst setup at SS +20.3 ps (r20: +23.7).

The rest of the own checks passed: SLVT 8.0% of the routed tile and 2.1% of the top (13.5% and 0.2%
synthesized), idle power 1.77% of the workload's standard-cell power, scan shift on 16 and 302
chains, bit slices 1,472 of 1,472 within 2 um, the widest channel 11.66 um, the tile's own
utilization 64.7%, the port registers' skew within 7.7 ps (tile, SS) and 23.3 ps (top, SS) of the
mean, and the places and abstract as the 1.0 GHz grade's. The tile's global route ends with one M4
edge one track over its reserve (``GRT-9038``), which the detailed router cleared; the top's ends at
0.

Mutants and coverage
--------------------

Both tops' mutant scores are those of release 1.3.1: 25 of 30 (limit 26) and 17 of 20 control
(limit 14), with the same survivors, 6, 7, 8, 10 and 21 and control 97, 101 and 105, which
``signoff/pending`` explains. Coverage passed at all four levels.

Not done or unchecked
---------------------

``.ci/run`` with an empty HOME on a fresh clone of commit 0200cdf gave 10 passed, 0 failed, in 19.6
minutes (1,174 s) with ``CI_CORES=8``, beside ``nfp_top``'s release run at 5 threads. The commits
after 0200cdf change documents and figures only.
The planted flat check and the trials' sign-off partial runs were not repeated on this build. The
hand-off views were not compared with r20's, whose build was lost with its machine; the 1.0 GHz
views were compared by their sums.
