r15: spare cells in both levels, the base of release 1.2
========================================================

Commit 709a8e0 adds the spare-cell stage to both levels (Specification, Spare cells): 14 groups of
19 cells in the tile and 15 at the top, placed after detailed placement and before the clock tree,
with every other cell held. The RTL (revision 1), the testbench and the limits are those of release
1.1 (commit 63cbeb1). A fresh clone of 709a8e0, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_ARGS=--record`` (8 threads a run) in 68 minutes. This build is the base that the ECO of
revision 2 starts from (run r16).

.. code-block:: text

   SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record
   SIGNOFF OPEN nfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen,
     antenna, rebuilt, faults, record
   OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (control 16 of 20)
   FAIL scan_chains: 16 of 16 chains traced, longest 254 flops, 4092 flops, 28 on no chain
   FAIL scan_chains: 46 of 46 chains traced, longest 216 flops, 9603 flops, 30 on no chain

Every own check passed but the floorplan check's chain count, which took the spare flops for flops
left off a chain. Those flops stay off the chains by design, so the check now counts them apart
(commit 7631830) and still fails on any other flop off a chain. Run again on this build's routed
DEFs, it gave "0 on no chain, 28 spare flops off the chains by design" in the tile and "0 on no
chain, 30 spare flops" at the top. The other own checks were not run again.

Figures against release 1.1, from sign-off unless marked:

=================================== ================= =================
Figure                              r13               r15
=================================== ================= =================
tile placed cells                   27,900            28,013 (266 spares)
tile setup at SS, hold at FF        +33.0, +7.6 ps    +35.0, +7.5 ps
tile IR drop                        0.17%             0.14%
tile power at TT                    7.06 mW           7.03 mW
tile global-route overflow          0                 1, cleared by routing
top placed cells (limit 33,000)     31,448            32,133 (285 spares)
top setup at SS, hold at FF         +30.3, +8.4 ps    +45.0, +10.4 ps
flat setup at SS, hold at FF (own)  +27.4, +5.9 ps    +29.3, +8.3 ps
top IR drop (worst rail)            0.90%             0.90%
power at TT (whole top)             138.89 mW         138.46 mW
internal, switching, leakage        15.60, 3.81,      15.68, 3.73,
(top's cells)                       0.56 mW           0.57 mW
idle-power ratio (own)              1.70%             1.74%
top global-route overflow           8                 3, cleared by routing
``rst_core_n`` at the tiles at FF   30.3 ps (min 30)  36.4 ps (min 30)
=================================== ================= =================

Spares by kind, in each tile and at the top: INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and
SDFHx1 two to a group (28 and 30 of each), AOI22x1, OAI22x1, XOR2x1, TIEHIx1 and TIELOx1 one to a
group (14 and 15 of each). The spare stage moved no other cell. Its legalization moved the spares
themselves 1.4 um on average from their anchors and 4.7 um at most (tile).

The top's placed cells rose by 685, of which 285 are spares and the rest come from the repair of a
layout that the new tile views and the spares moved. Setup at the top improved with that layout,
and the worst path is no longer on ``m_axis_tready``. The idle-power ratio rose by 0.04 points,
within the specification's 15%; the 30 spare flops at the top are clocked, but we did not split the
rise by cause. ``rst_core_n`` now arrives 6.4 ps above its minimum, from the same path as in r13
(the hub's reset register, its QN and one inverter, less the hub leaf's lead over the tile's
reference register); the tile's budget was left at 30 ps.

Global routing ended 3 tracks over at the top, one on M4 and two on M6, two of them beside SRAM 2
(x 370.5 and 373.4 um) and one in hub 0 (x 139.7 um), and 1 over in the tile; detailed routing cleared both with no
violation. The trials that took the top to 0 (run r17) came after this base was signed off.
