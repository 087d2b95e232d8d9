r09: trials for the closure items, each judged at global route or on the routed level
=====================================================================================

The build of r07 did not survive the machine, so every trial here started from synthesis of the
frozen RTL. Both levels go from synthesis to GDS in about four minutes on this machine, so each
trial ran to the routed level. Trials ran at 8 threads unless noted; the flow's figures are its own
final reports (setup at SS, hold at FF). Hold-buffer and cell counts come from the final netlists,
by instance name.

Tile: bit slices and global-route overflow
------------------------------------------

The overflow of r07 lay all in horizontal gcell edges of the slice columns. A scan flop (SDFHx1)
has its SE pin and an obstruction on M2 across its 1.67 um, and the script stacked a flop in every
row of each column, two words on alternate rows. No M2 wire could cross a column, so the lower
third's horizontal traffic had to climb to M4, which overflowed beside the columns.

================================================= ========== ============ ===========================
Trial                                              Overflow   Setup (SS)   Note
================================================= ========== ============ ===========================
r07 arrangement, rebuilt                           229        +23.1 ps     all in the slice columns
A: two words side by side, second row free         21         +25.8 ps     left at the drain pins
A and B: drain register's column over its pins     0          +5.7 ps      skew on u_kernel paths
A and B, setup repaired with 20 ps of margin       0          +30.9 ps     6 threads, 28,842 cells
================================================= ========== ============ ===========================

The 21 tracks left by A lay at x = 32 and 44 to 46 um, under the drain pins (54% to 80% of the
bottom edge), on the nets of ``drain_data``. The drain register was the last word and stood alone
in the last column at x = 54 um, so its 64 outputs crossed two columns to their pins. Ordering the
slice registers with ``drain_data`` between ``force_q`` and ``jerk_q`` (B) put its column at 39.8
um, above the pins, and cleared the overflow. The slack of the first A and B trial, +5.7 ps, was on
``u_kernel.y_p_q`` to ``u_kernel.product_q``, whose capture clock came 48 ps before the launch: a
different placement of the same netlist, not a slice path. The tile's repair now keeps 20 ps of
setup margin (``SETUP_SLACK_MARGIN``), which gave +30.9 ps for 1.9% more cells.

The congestion pictures ``runs/nfp_tile_congestion_before.png`` (the r07 arrangement) and
``runs/nfp_tile_congestion.png`` (the signed-off tile) are drawn by ``flow/common/congestion_picture.tcl``
from a global route of the routed netlist, with the platform's 25% reserve and no pin-access
reservation: they show the usage of each gcell (red near 100%), and both report 0 overflow. The
flow's own figures are those of the table.

Tile: minimum input delays (review R11)
---------------------------------------

The first top of this session, on a tile with the minimums of 34 ps (``jb_``) and 39 ps
(``drain_addr``) that r07's flat hold slacks suggested, was timed flat at FF by the flat-timing
script, which now prints for each input group the earliest arrival at any tile pin less the early
clock arrival at the tile's reference register:

================ ================== ============== ================
Input group      Delivered at FF    Less 6 ps      Minimum before
================ ================== ============== ================
``jb_``          40.0 ps            34 ps          20 ps
``drain_addr``   41.7 ps            35 ps          20 ps
``rst_core_n``   46.7 ps            40 ps          20 ps
``clk_en``       37.4 ps            31 ps          20 ps
================ ================== ============== ================

Buffers on the tile's input paths beyond the port buffers (``checks/hold_buffers.py``):

========================================================== =============================
Tile                                                       Buffers on input paths
========================================================== =============================
r07 (minimums 20 ps)                                       290 on 137 of 143 bits
r07 arrangement rebuilt here, minimums 20 ps               215 on 141 bits
minimums 34 / 39 / 20 / 20 ps                              193 on 141 bits
minimums 34 / 35 / 40 / 31 ps, slices A and B              185 on 141 bits
the same with the scan reorder and 20 ps of setup margin   191 on 141 bits
========================================================== =============================

Most of what is left is on ``jb_data`` (118 of 193): the bus goes straight into
``u_control.beat_data``, whose registers sit late on the tile's tree (142.8 ps at FF against
118.7 ps at the reference register, derates included). With 34 ps the path has +3.4 ps without a
buffer, under the tile's hold margin of 6 ps, so one buffer stays. The minimums don't remove these
buffers; only a tree that clocks those registers nearer the reference would.

The delivered minimums also move with the layout. The next top, on the re-hardened tile, delivered
33.1 ps on ``jb_``, 41.9 on ``drain_addr``, 21.6 on ``rst_core_n`` and 28.7 on ``clk_en`` at FF,
below three of the new budgets. The top repairs hold against the tile's timing view, which carries
the tile's real hold requirement at each pin, so it delivers what that view asks and no more. Flat
hold held (+4.9 ps at FF, +13.8 ps on the ``jb_`` boundary in shift mode). The flat-timing script
therefore prints the delivered minimums as figures beside the budgets and judges only the slacks;
a first version failed on them.

Scan chains in leaf order, and the cells that the layout adds
-------------------------------------------------------------

The chains were stitched by location before the tree, so chain neighbours often sat on different
clock leaves. Counting each shift path by whether its two flops share a leaf (final netlists of the
first top of this session):

=============================== =============== ================ ===============
Level, domain                   Same leaf       Other leaf       Hold buffers
=============================== =============== ================ ===============
tile                            2,164 paths     1,762 paths      115 and 1,440
top, hubs                       2,757 paths     5,248 paths      41 and 5,396
top, ingress and drain          350 paths       943 paths        1 and 1,016
top, ``clk_reg``                76 paths        10 paths         753 and 99
=============================== =============== ================ ===============

A shift path within one leaf almost never needs a hold buffer; one between leaves nearly always
does, for the skew and the derate on the tree below their common branch. ``clk_reg``'s shift paths
need about ten each, for its hold uncertainty of 150 ps, wherever they sit. After the tree,
``flow/common/scan_reorder.tcl`` groups each chain's flops by leaf and walks them again: the next
group is the one nearest the chain's end so far, and each group is walked by nearest neighbour.
Each chain keeps its flops, ports and last flop, and the chain file is written again.

======================================== =========== =========== =========== ===========
Trial                                    Leaf        Chain wire  Tile hold   Top hold
                                         changes     (tile)      buffers     buffers
======================================== =========== =========== =========== ===========
stitch by location                       1,802       8,135 um    1,689       11,754
groups by mean place                     554         13,853 um   740         7,770
groups by nearness (kept, 4 threads)     560         9,130 um    786         7,468
======================================== =========== =========== =========== ===========

The second trial lengthened the tile's chains by 70% and brought 2 tracks of overflow back; walking
the groups by nearness kept the wire within 14% and the overflow at 0.

The placed cells of the first top of this session, against 22,077 from synthesis:

======================================== ========= ==========================================
Cells added by the layout                Count     Cause
======================================== ========= ==========================================
hold buffers                             11,754    7,254 on scan paths (5,396 in the hubs),
                                                   1,102 into the ingress registers, 784 on
                                                   ``clk_reg`` functional paths, the rest on
                                                   other functional paths
repair buffers (``load_slew``)           5,980     slew and capacitance on long and wide nets
timing repair (``rebuffer``)             3,459     setup repair
port buffers                             819       one on every port
clock tree                               742       tree buffers and the SRAM clock taps
other                                    102       ties, remapped cells, length repair
======================================== ========= ==========================================

In a later trial, 968 of the ingress's hold buffers were on paths from ``s_axis_tdata``, whose
minimum input delay is 0 at the macro's port.

The figures of the signed-off build, with the scan reorder, are in run r10.

Top: the grid and its drop
--------------------------

The top's M8 and M9 straps now stand at a pitch of 5.4 um, not 10.8. The stacks from M8 to the
tiles' M5 straps have four cut rows at most, by the M6 width rule, and each tile's current leaves
through the stacks where its M5 straps cross M8: halving the pitch doubles them. No signal routes
above M7, so the straps cost no routing. An ir run of sign-off on this session's first top (the
old grid) gave 0.47%, with no tile drawing current, since a partial run has no tile power; the
figures with the tiles' power come from whole runs (r07 before, r10 after).
