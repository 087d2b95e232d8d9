r17: trials on the top's routing overflow, the tile's reset minimum and the drain's clock branch
===============================================================================================

Three items were left from release 1.1 (run r13): global routing of the top ended 8 tracks over,
``rst_core_n`` reached the tiles 0.3 ps above its minimum at FF, and the drain's gated clock branch
stood apart from the port reference by different amounts at SS and FF. These trials ran on the
layout of release 1.1, without spare cells, beside the spare-cell work. Every build here ran at 4
threads. The unchanged flow at 4 threads repeated r13 cell for cell (31,448 placed cells, the same 8
tracks), so r13 is the baseline.

The three changes were ready after the base of release 1.2 had been signed off (run r15), and they
cost the top 4.7 ps of sign-off hold and 3.1 ps of setup on paths that they do not touch, so
release 1.2 does not carry them. They stay on a trial branch, and the next base can take them.

Global-route overflow
---------------------

The route of r13 ended with 8 gcell edges one track over the adjusted capacity, all on M6:

.. code-block:: text

   M6             3401510        270994            7.97%             1 /  0 /  8
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

All eight lie between the SRAMs' north edges and the upper tile row over hubs 0 to 2 (x 75 to
421 um, y 173.3 to 179.6 um). The placer had put the hub logic of hubs 0 to 2 in that 14 um strip,
at up to 65% local density, and left the strip south of the SRAMs empty. We read the nets of each
edge from the route guides. Six of the eight carried a clock net with the tree builder's
double-spacing rule (a gated-branch root or a trunk net), and each edge sits where an M5-to-M8
supply stack lands on M6 under an M8 strap: with four cut rows the landing is 0.40 um tall and
crosses most of the nine M6 tracks of a 0.57 um gcell. The rest of each edge's demand was local hub
wiring and repair buffers on long east-west nets. A route of r13's placement without timing found
no overflow, so the router's choice of M6 for these nets decides it.

Each part alone fell short, on the same placement or the next:

================================================= ========================================
Trial (global route of the top)                   Overflow after repair
================================================= ========================================
r13                                               8 (M6)
rule off the gated branches and the taps          1 (M6, hub 0, signal nets)
two cut rows, rule as before                      11 (M6, a hub 2 gated root over SRAM 2)
three cut rows, rule on the trunk only            0 with r13's tile, 7 with the new tile
three cut rows, no rule                           1 and 1
two cut rows, no rule                             0 and 0
================================================= ========================================

The trial builds the top's tree with no rule (``-apply_ndr none``), and the top's own grid joins
M5 to M8 with two cut rows, whose landing is 0.17 um tall. The tiles' and SRAMs' stacks keep four
rows. The specification states no rule for the tree builder's tree, and sign-off does not analyse
crosstalk. Every other change of the layout moves the placement, and the count of edges moved
between 0 and 12 with it, so two placements (r13's tile and the tile below) are what we judged on.

``rst_core_n`` into the tiles
-----------------------------

The reset copy leaves ``g_hub[k].u_hub.tile_reset_n[t]``, placed beside the tile's pins on an
ungated hub leaf, through the scan flop's QN and one inverter. In r13 at FF:

.. code-block:: text

   296.9 ^ g_hub[2].u_hub.tile_reset_n[2]$_DFF_P_/CLK
   328.0 ^ g_hub[2].u_hub.tile_reset_n[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   340.1 v _24159_/Y (INVxp33_ASAP7_75t_L)
   tile 10 reference register clock 309.7, delivered 30.3 ps

The arrival is clock-to-output and inverter (43 ps) less the lead of the hub leaf over the tile's
reference register, 12.8 ps in r13. The top's tree sets that lead anew in each build, and nothing
in the top adds delay, because the path's flat hold was +24.3 ps. The tile alone has +29.8 ps of
hold there with a minimum of 30 ps and +23.8 ps with 24 ps. ``clk_en`` has the same path and a
minimum of 24 ps. The trial takes the tile's minimum down to 30.3 - 6 = 24 ps, the specification's rule,
rather than pad the top's 16 reset nets. The tile changed a little with it (27,906 cells against
27,900, from the repair after its global route).

Drain clock branch
------------------

The r12 record gave the drain's capture registers as 77 ps before the port reference at SS and
41 ps after it at FF. Those figures carry sign-off's 5% derates, the capture early and the
reference late, over about 520 ps of tree with no credit for the shared part. Without derates, r13's
branch was 1.5 ps before the reference at SS and 2.5 ps at FF, with the flow's extraction. The build with the two changes
above came out differently: the 76 drain registers spread from x = 120 to 560 um, the tree builder
put the gate mid-spine, and behind it ran about 270 um of wire through four buffers (85, 95 and
75 um legs), where the hub registers pass two gates and two more buffers on short wires. With
sign-off's parasitics, ``u_drain.buffer_count[1]`` was 20.4 ps before the SS reference and 5.3 ps
before the FF one. The trial's post-tree script puts one BUFx12f right after the drain's gate:
0.1 ps before at SS and 9.0 ps after at FF.

Figures
-------

Sign-off runs were partial (``--only``), each into its own folder, on the final databases. The
column r17 is the trial build with all three changes.

============================================ ====================== ======================
Figure                                       r13                    r17
============================================ ====================== ======================
global-route overflow (M2 to M7)             8, all M6              0 on every layer
top placed cells                             31,448                 30,919
hold buffers (instances named hold*)         4,182                  3,901
routed repair, hold buffers added            487                    423
flow setup at SS, hold at FF (final)         +27.9, +7.7 ps         +20.2, +6.4 ps
sign-off setup, hold (top)                   +30.3, +8.4 ps         +27.2, +3.7 ps
worst setup path (sign-off)                  \-                     ``u_status.j_records``
``m_axis_tready`` setup at SS (sign-off)     \-                     +35.3 ps (+20.4 ps
                                                                    without the buffer)
``m_axis_tready`` hold at FF (sign-off)      \-                     +27.7 ps (+36.7)
clock latency, skew, slew (sign-off)         \-                     523.9, 42.6, 36.9 ps
flat setup at SS, hold at FF (own check)     +27.4, +5.9 ps         +20.2, +6.6 ps
``rst_core_n`` at FF, minimum, margin        30.3, 30, 0.3 ps       37.0, 24, 13.0 ps
tile sign-off setup, hold                    +33.0, +7.6 ps         +31.6, +7.5 ps
top IR drop VDD, VSS (sign-off)              0.75%, 0.90%           0.30%, 0.32% (partial)
============================================ ====================== ======================

The top's sign-off hold fell to +3.7 ps on ``scan_in[301]`` into ``u_regs.reg_rdata[2]``, a
``clk_reg`` path that none of the three changes touches. It moves with the repair from build to
build (+6.0 ps in the build before the drain buffer).

Not done or unchecked
---------------------

Sign-off ran slack, electrical and clocks on the top (``carry_signoff_3``), grid, power and ir on
the top (``carry_signoff_5`` and ``_6``), and slack, electrical, clocks and sdc on the tile
(``carry_signoff_4``); no whole run. The ir figures came from a partial run, which counts the tiles
only by their Liberty power, so they are not comparable with r13's 0.75% and 0.90%; the tiles'
stacks are unchanged. Routing, drc and lvs of the two-row stacks were not run in sign-off; the
router reported no violation. The tile's global route now ends with one edge one track over after
its repair (none at its first route); r13's tile log was not kept to compare. The drain buffer
suits this tree: r13's tree balanced the branch by itself within 2.5 ps, so another build may
leave the branch late by about 20 ps at SS with it. Only the own flat-timing check ran among the
own checks.
