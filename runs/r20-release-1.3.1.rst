r20: the testbench arms each domain at its own reset, and release 1.3.1
=======================================================================

Sign-off's gatesim of the 1.1 GHz tile failed one run of release 1.3 (run r19): ``crossing_core``
with seed 7 from the all-ones start. The testbench armed both of its monitors with one flag, set by
whichever reset it drove first. With that seed at 0.909 ns the register reset started at 41.370 ns
and the first compute reset at 41.860 ns. On the ``clk_core`` edge between them (41.405 ns) the
design, not yet reset, offered a beat, and the compute monitor counted it as an unexpected result
beat. Sign-off's gatesim rule says to judge no output before reset has acted, so the fault was the
bench's. The directed bench's candidate-FIFO scoreboard had the same kind of gap: it armed on any low
``reset_n``, also one that a random start leaves.

The fix is in the bench alone (commit 43a2d0f). The compute monitor arms at the first compute reset
that the bench drives and the register monitor at the first register reset. The scoreboard arms
once the first compute reset has been low for eight cycles, the depth of the reset's distribution,
so it has reached every FIFO. No check was removed or narrowed, and the quiet checks still start at
the reset's latency. No RTL, constraint, flow script or layout changed.

The failing run
---------------

======================================================== ======================= =======================
``+test=crossing_core +seed=7`` from all ones, 0.909 ns  bench of release 1.3    new bench
======================================================== ======================= =======================
RTL (``tb/run.sh``)                                      FAIL, cycle 46          PASS
``nfp_tile_1100`` synthesized and final netlists         FAIL (r19 release run)  PASS
======================================================== ======================= =======================

The old bench's failure reads ``BENCH ERROR test=crossing_core cycle 46 (41.405 ns): unexpected result
beat: last 1 data 0000...``. With the new bench, ``signoff run signoff/nfp_tile_1100.toml --only
gatesim`` passed all 24 items and then failed only because the pending row ``nfp_tile_1100:gatesim``
had nothing left to excuse, so the row was dropped (commit a381e27). ``--only gatesim`` of
``nfp_tile`` passed 24 of 24. Both ran on r19's netlists, each into a folder of its own, and r20's
netlists and GDS of both tiles have the same sums as r19's.

Arming sweep
------------

``make bench-arm-sweep`` ran the ``cases`` run with seeds 1 to 40 at each period from all ones, and
``tb/arm_sweep.sh`` with ``START=+verilator+rand+reset+0`` from zeros. The bench of release 1.3 ran
from a checkout of commit 0ce41f1. The counts are of runs in which a domain's checks were armed on
some clock edge before that domain's first reset.

============================== ======== ============ ========= ========== ================
Bench and start                Period   Runs passed  Compute   Register   FIFO scoreboard
============================== ======== ============ ========= ========== ================
release 1.3, all ones          1.0 ns   40 of 40     4         9          0
release 1.3, all ones          0.909 ns 39 of 40     4         16         0
release 1.3, zeros             1.0 ns   40 of 40     4         9          40
release 1.3, zeros             0.909 ns 40 of 40     4         16         40
new, all ones                  1.0 ns   40 of 40     0         0          0
new, all ones                  0.909 ns 40 of 40     0         0          0
new, zeros                     1.0 ns   40 of 40     0         0          0
new, zeros                     0.909 ns 40 of 40     0         0          0
============================== ======== ============ ========= ========== ================

The one failing run of the old bench is seed 7 at 0.909 ns, the same as gatesim's. From zeros the old
bench's FIFO scoreboards checked on 288 to 696 edges of each run (over all sixteen) before the
first compute reset, because the reset distribution starts low there.

Planted faults
--------------

``make bench-faults`` planted three reset faults of the compute domain, each in its own copy of
``rtl/``, and ran nine runs of the new bench on each copy at both periods from zeros and from all
ones. The unchanged copy passed all 36 runs. Every fault failed in all four combinations:

========================== ======== ======================================= ==========================================
Fault                      Period   Runs that failed, from zeros            Runs that failed, from all ones
========================== ======== ======================================= ==========================================
``tvalid_no_reset``        1.0 ns   reset_core, reset_both                  reset_core, reset_reg, reset_both,
                                                                            crossing_reg
``tvalid_no_reset``        0.909 ns reset_core, reset_both                  reset_core, reset_reg, reset_both,
                                                                            crossing_reg
``tvalid_own_reset_only``  1.0 ns   reset_both                              reset_reg, reset_both
``tvalid_own_reset_only``  0.909 ns reset_core, reset_both                  reset_core, reset_reg, reset_both
``tready_before_snapshot`` 1.0 ns   all nine                                all nine
``tready_before_snapshot`` 0.909 ns all nine                                all nine
========================== ======== ======================================= ==========================================

Each failure was a quiet check: ``m_axis_tvalid is 1 at clock edge 3 of a compute reset`` (or edge 4)
for the two ``tvalid`` faults, and ``s_axis_tready is 1 2 cycles after a compute reset of 24 cycles
ended`` for the third, after the power-up reset. From all ones the ``tvalid_no_reset`` copy failed
already in the power-up reset of the ``reset_reg`` and ``crossing_reg`` runs, at the first edge that
the new bench judges. The ``tvalid_own_reset_only`` copy escapes ``reset_core`` at 1.0 ns from both
starts and is caught there by ``reset_both``. That run was not traced; the likely cause is that no
beat is on offer at the two edges where the resets differ.

Release 1.3.1
-------------

A fresh clone of commit 3b92fd2, with an empty build folder, ran
``make -j4 THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record signoff`` in 93 minutes. Two earlier
builds of commit 43a2d0f were stopped and their folders emptied: the first failed when the disk
filled during the own checks, and the second was stopped when sign-off's gatesim, run alone on
r19's netlists, showed that the pending row ``nfp_tile_1100:gatesim`` had to go before a whole run
could pass. In the counted build, the OOM killer ended the whole run of ``nfp_top_1100`` after its
``grid`` check, while three other sign-off runs (``nfp_top``'s whole run and both tiles' release
runs) and the bench's runs went beside it. That run was started again
on the same build, alone among the whole runs, with the make recipe's command (``signoff run
signoff/nfp_top_1100.toml -j 5 --record``). The other three whole runs and the project's checks
were make's own.

.. code-block:: text

   whole runs (make signoff, --record):
   PASS nfp_tile: SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top (exit 0): SIGNOFF OPEN nfp_top (not signed off): 29 passed; open: mutants
   PASS nfp_tile_1100: SIGNOFF PASS nfp_tile_1100: 28 passed; not applicable: macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top_1100 (exit 137): no verdict (killed, see above)
   nfp_top_1100, run again: SIGNOFF OPEN nfp_top_1100 (not signed off): 29 passed;
     open: mutants; not applicable: antenna, rebuilt, faults, record
   PASS checks
   PASS checks_1100
   PASS reference

.. code-block:: text

   release runs (--release, each into build/signoff_release/LEVEL):
   SIGNOFF PASS nfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (record 24 of 24)
   SIGNOFF PASS nfp_tile_1100: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
     (frozen 2 of 2 and record 24 of 24 passed)
   SIGNOFF FAIL nfp_top (not signed off): 30 passed; failed: mutants (frozen 15 of 15, drc,
     levels, record 25 of 25 passed)
   SIGNOFF FAIL nfp_top_1100 (not signed off): 30 passed; failed: mutants (frozen 4 of 4, drc,
     levels, record 25 of 25 passed)

``make check-reference`` found the seven views of the 1.0 GHz grade as in
``runs/grade_1000_reference.sha256``, so that grade is still release 1.2's. The whole runs wrote the
same figures into ``runs/signoff.csv`` as r19's did, and ``make handoff`` wrote hand-off views of
both grades that equal r19's byte for byte, except the date line of each SPEF and the logs.

Mutants and coverage
--------------------

The whole runs' mutant scores with the new bench are those of release 1.3 at both tops: 25 of 30
(limit 26) and 17 of 20 control (limit 14). The survivors are the same: 6, 7, 8, 10 and 21, and
control 97, 101 and 105, which ``signoff/pending`` explains. Line and branch coverage are as at
release 1.3: 100% and 100% of 1,375 lines and 391 branches in the tile, and
99.75% of 2,002 lines and 99.29% of 704 branches at both tops.

The bench's own runs (``tb/run.sh``, all fourteen) passed at 1.0 ns from the default start and at
0.909 ns from all ones, and the four-state runs of ``make check-bench4`` passed all twelve.

Not done or unchecked
---------------------

``.ci/run`` with an empty HOME on a fresh clone of commit d0f797f gave 10 passed, 0 failed, in 27
minutes with ``CI_CORES=4`` beside two sign-off runs. That time does not show CI's at its own 12
cores on an idle machine, which was 15.8 minutes for release 1.3. The bench that CI runs keeps its
runs and their lengths, and only its arming changed, so no longer CI time is expected. The old
bench's ``--only gatesim`` was not run again: its failure is the release run of r19. The planted faults cover the compute domain's port resets only. No fault was
planted in the register domain, whose arming changed in the same way.
