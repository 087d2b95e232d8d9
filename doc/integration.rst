Integration notes
=================

``nfp_top`` is delivered as a hard macro for ASAP7 with sixteen hardened tiles and four SRAMs inside.
It is built in two speed grades, closed at 1.0 GHz and at 1.1 GHz at SS, on one floorplan (Speed
grades below), and placed eight times on the chip. This chapter lists what chip
integration receives and what it must provide. The figures here are the specification's targets.
Measured results are recorded with their runs in ``runs/``.

Views
-----

``make handoff`` writes the views below to ``build/handoff`` from the routed databases of both
levels of the 1.0 GHz grade, and the same set of the 1.1 GHz grade to ``build/handoff_1100``, with
the patch and layer report of that grade's ECO. It runs after ``make signoff``, whose extraction gives the SPEF files. The last column says
which check read each view in run r23, the build of release 1.5.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Read by
   * - ``nfp_top.gds``
     - the macro's layout with the tile's GDS merged in; the SRAM has no GDS in the kit, so its
       cell is empty
     - sign-off's drc and lvs checks, on the same final database
   * - ``nfp_top.lef``
     - abstract: outline, pins, obstructions on M1 to M7, the supply straps on M9 as pins
     - written here and read by no check; the tile's LEF was read by the top's flow and by
       sign-off's macros check
   * - ``nfp_top_ss.lib``, ``nfp_top_tt.lib``, ``nfp_top_ff.lib``
     - timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each corner in a
       session of its own, from the functional SDC without its driving-cell lines
     - written here and read by no check; the tile's three were read by the top's flow and by
       sign-off's corners and slack checks at the top
   * - ``nfp_top.v``, ``nfp_tile.v``
     - routed netlists, the tiles as instances of ``nfp_tile``
     - sign-off (design, equiv, gatesim) and the own checks (scan shift, flat timing, power, skew)
   * - ``nfp_top_ss.spef`` and the others of each level and corner
     - SPEF at SS, TT and FF as sign-off extracted them; on ASAP7 its extraction has one set of
       RC rules, so the three files of a level are the same (run r23)
     - sign-off's parasitics, slack and power checks
   * - ``nfp_top_func.sdc`` and the others of each level and mode
     - the SDC of each mode of each level
     - sign-off's sdc, constrained and slack checks
   * - ``bit_slices.tcl``
     - the tile's slice-placement script, as the flow runs it
     - the own floorplan check reads the sites that it writes (bit_slices)

The SRAM model has a typical view only. Paths through the SRAMs are timed with a derate of 10% on
the SRAM's own delays, so the top's SS and FF Liberty carry the SRAM's typical timing and are
estimates on those arcs. The SRAM's power is its typical figure too, so power and IR drop at the
top are estimates in the SRAMs' share.

Outline and pins
----------------

The macro is a 2:1 rectangle of 615.6 x 308.88 um, fixed from the routed tile (58.752 x 116.64
um), and the LEF gives it. Signals use M1 to M7 and the power grid uses M8 and M9, so the chip routes
around the macro. All signal pins are on M4 on the west and east edges; the tile's own pins face
the spine, inside the macro.

============ ========================================================================================
Edge         Pins
============ ========================================================================================
West         ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``s_axis_``, ``reg_``, half
             of the scan ports
East         ``m_axis_``, the other half of the scan ports
============ ========================================================================================

Clocks and port timing
----------------------

Insertion delay from each clock port, measured on the 1.0 GHz grade's routed views of run r23 (own
skew check, each corner in its own session):

================================== ================== ================== ==================
Clock arrival                      SS                 TT                 FF
================================== ================== ================== ==================
``clk_core`` at the top's          466.5 to 512.5 ps, 358.7 to 390.8 ps, 293.6 to 321.1 ps,
registers                          mean 485.7         mean 371.7         mean 306.9
``clk_core`` at the tiles' clock   242.8 to 260.8 ps  194.4 to 204.4 ps  166.8 to 174.1 ps
pins (each tile's root gate)
``clk_core`` at the SRAM clock     491.9 to 512.5 ps  374.5 to 390.8 ps  306.0 to 321.1 ps
pins
``clk_reg`` at its registers       63.2 to 64.4 ps,   46.3 to 47.5 ps,   36.5 to 37.9 ps,
                                   mean 63.9          mean 46.9          mean 37.2
================================== ================== ================== ==================

The top's registers include its 30 spare flops, which the tree clocks with their units.

Each tile's root clock gate sits beside its clock pin, so it sees the clock about 238 ps (SS, the mean)
earlier than the tile's registers; its enable comes from a hub register, and the tile's ``clk_en``
budget of 400 ps allows for that early clock (Specification, Tile port budgets). The chip need not
balance anything inside the macro: the port budgets below count from the mean arrival at the
macro's registers, and the Liberty arcs include the insertion delay.

``clk_core`` (1.0 GHz) and ``clk_reg`` (200 MHz) are asynchronous to each other, and the chip need
not relate them. In shift mode both run at 100 MHz. Every stream port is timed on ``clk_core`` and
every register port on ``clk_reg``. The budgets below are what the macro leaves outside. They count
from the mean clock arrival at the macro's registers. The Liberty view gives the arcs at the pins,
with the insertion delay included.
Every input is characterized with a BUFx2 driver and every output with a load of 5 fF.

=============================================== =========== ================= =================
Ports                                           Clock       Input delay       Output delay
=============================================== =========== ================= =================
``s_axis_tdata``, ``tvalid``, ``tlast``         clk_core    500 ps            \-
``s_axis_tready``                               clk_core    \-                450 ps
``m_axis_tdata``, ``tvalid``, ``tlast``         clk_core    \-                450 ps
``m_axis_tready``                               clk_core    500 ps            \-
``reg_req``, ``we``, ``addr``, ``wdata``        clk_reg     2000 ps           \-
``reg_ack``, ``reg_rdata``                      clk_reg     \-                2000 ps
``rst_core_n``                                  clk_core    500 ps            \-
``rst_reg_n``                                   clk_reg     2000 ps           \-
=============================================== =========== ================= =================

The minimum delays are 0 on every port. Each reset is registered at its port like the inputs beside
it, so it takes their budget. Every output comes straight from a register through a buffer.

Resets
------

Both resets are active low and synchronous to their own clock, and each can be asserted alone. The
clocks must run while a reset is asserted. The Interface chapter, section Resets and the crossing,
gives what each reset clears and the minimum lengths: 24 ``clk_core`` cycles for ``rst_core_n``, and
4 ``clk_reg`` cycles for ``rst_reg_n``, or 4 ``clk_core`` plus 2 ``clk_reg`` cycles if that is
longer, which is the case with ``clk_core`` below 400 MHz. Neither stream accepts or offers a beat
while the compute domain is in reset, and the register port acknowledges nothing while the register
domain is in reset.

The host has work to do after each reset:

* After a compute reset the tiles hold no scale or threshold. The host waits for ``s_axis_tready``
  and then sends a config record before any i, j or end record. Records sent before it are
  discarded and set ``STATUS.NOCFG_ERR``.
* After a register reset ``CTRL`` is back at 0x1, so lists are on. A host that runs without lists
  writes ``CTRL`` again. The stream pauses until the new snapshot of ``CTRL`` has reached the compute
  domain, and a sweep in progress carries on.
* After both, the host does both.

Power
-----

The macro has one supply, ``VDD`` and ``VSS``, brought out on the M9 straps of its grid: 1.6 um
wide, running the whole height of the macro (y = 1.071 to 307.809 um), a VDD and a VSS strap 1.0
um apart in each pair and the pairs at a pitch of 5.4 um, 113 VDD and 114 VSS pin shapes in all
(runs r11, r13 and r16). The chip's grid must reach these straps on M9; sign-off's drop figures take every strap
as an ideal source. The static IR drop inside the macro is held to 2% of the supply from
its M9 pins, 1.5% in the top grid and 0.5% inside each tile. Run r16 measured 0.90% at the top (worst rail) and
0.14% in the tile, at the workload's power. The drop of the chip's own grid down to
the macro comes on top, and the chip's budget must allow for it. Each SRAM is counted at 1.5 mW.

Scan
----

``scan_in`` and ``scan_out`` carry 302 chains of at most 300 flops each, numbered as the Interface
chapter gives: 16 for each tile, 44 for the top's ``clk_core`` flops and 2 for its ``clk_reg`` flops.
In shift mode both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive. The
tester may take 2,000 ps of the shift cycle on each side of the scan ports, and as much on
``scan_en``, whose switching the shift constraints time at the shift clocks. ``scan_en`` must be 0 in
functional mode, where the scan ports keep only a nominal 100 ps outside the macro.

Activity and power
------------------

At TT (0.70 V, 25 C) with the testbench's workload activity on the 1.0 GHz grade's routed netlists
of run r23, the standard cells draw 189.35 mW when busy (sequential 55.04, combinational 108.89,
clock 25.42) and 3.25 mW when idle, 1.71% of the busy figure (own power check). The four SRAMs add 11.28 mW,
from their typical model, an estimate. Sign-off's power check gives 7.03 mW for one tile on its
own workload window at TT.

Idle behaviour
--------------

With no records flowing, the macro gates its own clocks. Every tile's root clock gate is off and the
hubs' registers are gated, so only the top's clock trunk, the reset and enable stages, the ingress
and the register block keep switching. The clocks keep running, and the next record is accepted at
once. The specification limits the standard-cell power when idle to 15% of that of the sustained
workload at TT.

Spare cells and ECOs
--------------------

Both levels carry spare cells for metal-only changes, in groups of 19 along the data flow (the
Specification, Spare cells): 266 in each tile and 285 at the top. ``make handoff`` writes
``nfp_tile_spares.txt`` and ``nfp_top_spares.txt``, with each spare's group, kind, cell, place and
whether an ECO has taken it. In the 1.1 GHz top, hub 0's spare buffer ``spare_hub0_buf_0`` carries
``drain_addr[2]`` of ``g_tile[2]``, which the hub otherwise delivers under the tile's hold budget.
``build/handoff_1100`` holds its patch as ``nfp_top_eco_patch.tcl`` and the wiring it changed, net by
net and layer by layer, as ``nfp_top_eco_layers.txt``.

The next ECO starts from the released top's routed database:

1. Write the patch in the form of ``eco/nfp_top_1100_drain_addr.tcl``: the connections it expects to
   find (``eco_expected``), the instances other than spares that it rewires (``eco_rewired``) and the
   new connections (``eco_connections``). ``eco/eco.tcl`` stops when an expected connection is not
   there, so a patch cannot land on another layout. For a change of the RTL, ``eco/derive_patch.py``
   derives the patch of a register whose next state gains or loses one term from the base's netlist
   and the revised synthesis. It made revision 2 with ``make eco`` at commit c18afa2. The current
   build does not run it.
2. Name the patch in ``GRADE_ECO_PATCH_LEVEL`` in the Makefile. The level's ECO stage rewires the
   spares on its routed database, routes the nets it touched on M2 and M3 and hands the result to
   the final stage. ``build/LEVEL/eco/reports/eco_layers.txt`` lists every net whose wiring changed
   and the layers it touched.
3. ``make signoff``: ``equiv`` and ``rtl`` prove the new netlist against the synthesis and the RTL.

The tile is not touched by a top ECO. Its views and GDS stay byte for byte as released.

Speed grades
------------

The macro comes in two speed grades with the same outline, pins, tile and SRAM places, ports and
interface (Specification, Speed grades). Take the 1.0 GHz grade where ``clk_core`` runs at 1.0 GHz
or slower, and the 1.1 GHz grade where it runs at up to 1.1 GHz. Either drops into the other's
place in the chip's floorplan with no change to the routing around it.

=========================== ======================================= =======================================
Item                        1.0 GHz grade                           1.1 GHz grade
=========================== ======================================= =======================================
``make handoff`` folder     ``build/handoff``                       ``build/handoff_1100``
Revision                    3                                       3
``clk_core`` in ``func``    1000 ps                                 909 ps
Timing views                the top's Liberty at 1.0 GHz            the top's Liberty at 909 ps
SDC                         ``nfp_top_func.sdc`` at 1000 ps         ``nfp_top_func.sdc`` at 909 ps
Spare cells                 285 at the top, 266 a tile, all free    285 at the top, 266 a tile; one top
                                                                    spare buffer used by the ECO
=========================== ======================================= =======================================

The 1.1 GHz grade's tile constraints (``nfp_tile_func.sdc`` and ``nfp_tile_shift.sdc`` in
``build/handoff_1100``) give the tile's inputs a minimum delay of each corner, so they need the
corner in the environment variable ``SIGNOFF_CORNER`` (``SS``, ``TT`` or ``FF``) and stop without
it. They matter only to a tool that times the tile alone; the top's constraints are the same at
every corner.

The two grades' netlists, GDS and SPEF differ in every cell, since the 1.1 GHz grade is synthesized
and laid out at its own clock. Their Liberty views have the same pins and different arcs. The shift
mode and the register port are the same in both. Power rises with the clock. The power and IR
figures of the 1.1 GHz grade are at 909 ps, but the SRAM's power is the requirements' 1.5 mW, which
is given at 1.0 GHz and is not scaled.

Estimated and open
------------------

* Estimates: every figure that rests on the SRAM's typical-only model (its arcs in the SS and FF
  Liberty, its power, the IR drop in its share); the tiles' power at the top, which is each tile's
  own sign-off figure; idle and busy power, from zero-delay activity, without glitch power.
* No GDS of the SRAM: its cell in the merged GDS is empty, and the chip team adds the memory's own
  layout.
* Open: the top's mutant score (25 of 30 caught, limit 26) in both grades, so the macro is not
  signed off. Both grades' tiles are signed off (release 1.5); see the README and
  ``signoff/pending``.
