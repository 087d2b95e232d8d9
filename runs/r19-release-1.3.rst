r19: both speed grades from a clean build, and release 1.3
==========================================================

A fresh clone of commit b23c0ff, with an empty build folder, ran
``make -j4 THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record signoff`` in 77 minutes. That target
builds both grades and signs off all four levels. It runs the own checks of each grade and compares
the 1.0 GHz grade's views with release 1.2's sums. On the same build, ``signoff run
signoff/LEVEL.toml --release`` ran at each of the four levels, each into a folder of its own, and
``make handoff`` wrote the hand-off views of both grades. The records, pictures and documents of
this run were committed after it, and none of them is an input of the flow.

.. code-block:: text

   whole runs (make signoff, --record):
   PASS nfp_tile: SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top (exit 0): SIGNOFF OPEN nfp_top (not signed off): 29 passed; open: mutants
   FAIL nfp_tile_1100 (exit 0): SIGNOFF OPEN nfp_tile_1100 (not signed off): 27 passed;
     open: gatesim
   FAIL nfp_top_1100 (exit 0): SIGNOFF OPEN nfp_top_1100 (not signed off): 28 passed;
     open: mutants, levels
   PASS checks
   PASS checks_1100
   PASS reference

.. code-block:: text

   release runs (--release, each into build/signoff_release/LEVEL):
   SIGNOFF PASS nfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults (record 24 of 24)
   SIGNOFF FAIL nfp_top (not signed off): 30 passed; failed: mutants (frozen 15 of 15, drc,
     levels, record 25 of 25 passed)
   SIGNOFF FAIL nfp_tile_1100 (not signed off): 28 passed; failed: gatesim (record 24 of 24)
   SIGNOFF FAIL nfp_top_1100 (not signed off): 29 passed; failed: mutants, levels (frozen 4 of 4,
     drc, record 25 of 25 passed)

The 1.0 GHz grade
-----------------

``make check-reference`` found all seven views as in ``runs/grade_1000_reference.sha256``: the
tile's GDS, LEF and three Liberty views, and the top's base and ECO GDS. The build is release 1.2's
byte for byte. Its sign-off figures are those of run r16, +35.0 and +7.5 ps in the tile and +45.0
and +10.4 ps at the top, with 0 cells added and 10 nets rerouted by the ECO.

The 1.1 GHz grade
-----------------

====================================== ====================== ======================
Figure (sign-off unless named)         ``nfp_tile_1100``      ``nfp_top_1100``
====================================== ====================== ======================
setup at SS, hold at FF                +24.5, +8.2 ps         +25.9, +9.4 ps
hold at SS                             +16.4 ps               +26.7 ps
shift mode setup at SS                 \-                     +433.7 ps
clock latency, skew, slew              227.0, 22.4, 39.7 ps   497.8, 45.8, 40.0 ps
port registers from the mean           7.6 ps                 27.0 ps
placed cells                           28,392                 30,916
utilization                            65.7%                  \-
power at TT, workload                  7.82 mW                153.52 mW
IR drop VDD, VSS                       0.14%, 0.13%           0.80%, 0.99%
router violations                      0                      0
global-route overflow (flow)           0                      0
SLVT, synthesized and routed (own)     13.5%, 7.9%            0.3%, 2.3%
====================================== ====================== ======================

At the top the worst setup paths run from ``m_axis_tready`` into the drain's output buffer. The top's
global route ended with no overflow. The repair's incremental route left one edge one track over,
and the route of the power recovery after it stored no congestion marker. The tile's route
reported no overflow at any step. ``frozen`` found the grade's pins and outline (tile) and its
ports, pins, pin order and outline (top) as in the 1.0 GHz grade. ``make check-places-1100`` found
the 16 tiles and 4 SRAMs at the 1.0 GHz top's names, origins and orientations, and the tile's
abstract with the 1.0 GHz tile's size and 253 pins with 277 shapes.

Flat timing (own check, the top with every tile as its routed netlist, one mode and corner a
session):

.. code-block:: text

   PASS flat func slow setup worst slack: 19.7 ps (limit >= 0)
   PASS flat func slow hold worst slack: 26.8 ps (limit >= 0)
   PASS flat func fast setup worst slack: 161.3 ps (limit >= 0)
   PASS flat func fast hold worst slack: 8.2 ps (limit >= 0)
   PASS flat shift slow setup worst slack: 424.2 ps (limit >= 0)
   PASS flat shift fast hold worst slack: 8.2 ps (limit >= 0)

The minimums that the hubs deliver to the tiles at FF, against the tile's budgets:

================= ============ ========= ========
Input             delivered    budget    margin
================= ============ ========= ========
``jb_``           47.6 ps      34 ps     13.6 ps
``drain_addr``    59.9 ps      35 ps     24.9 ps
``rst_core_n``    51.2 ps      24 ps     27.2 ps
``clk_en``        44.4 ps      24 ps     20.4 ps
================= ============ ========= ========

Both grades side by side:

======================================= ========================== ==========================
Figure                                  1.0 GHz grade (r16, r19)   1.1 GHz grade (r19)
======================================= ========================== ==========================
placed cells, tile and top              28,013 and 32,133          28,392 and 30,916
placed cells in all (16 tiles)          480,341                    485,188
hold buffers in the tile (hold*)        770                        736
tile input hold buffers (bits)          230 (140)                  185 (138)
SLVT, tile and top, routed              3.3%, 0.0%                 7.9%, 2.3%
power at TT, workload (sign-off)        138.46 mW                  153.52 mW
busy and idle power at TT (own)         189.44 and 3.29 mW         210.99 and 3.77 mW
idle ratio                              1.74%                      1.79%
IR drop, tile and top (worst rail)      0.14%, 0.90%               0.14%, 0.99%
clock latency and skew, top             502.7, 47.7 ps             497.8, 45.8 ps
throughput                              5,333 pairs a kilocycle,   5,333 pairs a kilocycle,
                                        5.33 G pairs/s             5.87 G pairs/s
======================================= ========================== ==========================

The power figures take each SRAM at the requirements' 1.5 mW, which is given at 1.0 GHz and not
scaled for the 1.1 GHz grade. The own power check's workload runs at 0.910 ns, because the
testbench's 1 ps resolution rounds its half period.

gatesim of the grade's tile
---------------------------

Two of the 24 gatesim items of ``nfp_tile_1100`` fail: ``+test=crossing_core +seed=7`` from the
all-ones start, on the synthesized and on the final netlist. The RTL fails the same way under the same
start, and passes at 1.0 ns or from zeros. In a traced run of the RTL, the testbench waits 45
``clk_core`` cycles after power-up, then starts the register reset at the next ``clk_reg`` falling
edge (41.370 ns) and the compute reset at the next ``clk_core`` falling edge (41.860 ns). The first
arms its result monitor. On the ``clk_core`` edge between them (41.405 ns), the design, which runs
unreset from its all-ones start, offers a beat with ``tlast`` at 1, and the monitor reports an
unexpected result beat. The drain's and hubs' resets fall at 43.225 ns, after which no beat is
offered. At 1.0 ns the compute reset comes first with this seed. In 40 seeds of the ``cases`` run
from all ones, the monitor armed before the first compute reset in 4 at each period, with no beat on
offer. The testbench is locked, so the run stays open in ``signoff/pending``. Its fix, tried in a copy
only, is a result monitor that waits for the first compute reset; with it all twelve runs pass from
all ones at 0.909 and 1.0 ns.

Not done or unchecked
---------------------

The own checks ran inside ``make signoff`` on the release build. ``make ci`` passed on a fresh
clone of b23c0ff (10 passed, 0 failed), but it ran at low priority beside this run, so its time
(64 minutes) says nothing of the CI machine's. The tile's input-register trial and the other
trials of run r18 are not in this build.
