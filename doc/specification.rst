Specification
=============

The Elche-NFP macro computes the short-range share of the Hermite force and jerk between held
i-particles and a stream of j-particles, and lists each i-particle's neighbors, for a
planetary-formation N-body accelerator. Sixteen identical tiles do the pair arithmetic. The top
feeds them one j record at a time over a broadcast bus, gathers their neighbor candidates into lists
in four SRAMs and sends the results out when a sweep ends. The macro is built on ASAP7 and closes at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). A chip carries eight of them.

What is seen at the ports and registers is defined in the Interface chapter, and every number
format and result bit in the Arithmetic chapter. The Kernel chapter gives the table fit. This
chapter gives the structure, the sizes and the budgets that the implementation follows.

Sweep and throughput
--------------------

A sweep loads up to 32 i-particles into the tiles, two to a tile (``I_SLOTS`` = 2), and then
streams j records. Every j record is broadcast to all tiles, and each tile pairs it with both of its
held i-particles in turn. A tile works on one Cartesian component a cycle, so a pair takes three
cycles and a j record occupies a tile for 3 x ``I_SLOTS`` = 6 cycles. The ingress therefore issues a
j record every six cycles, and the stream input is busy for three beats out of six.

Across the macro that gives 16 tiles x 2 pairs every 6 cycles, which is 16 pairs every 3 cycles or
5.33 pairs a cycle. At 1.0 GHz this is 5.33 G pairs/s. As an example, a sweep of 32 i records and
1,000 j records has a j phase of 6,000 cycles for 32,000 pairs, which is 5,333 pairs a kilocycle.
The target is at least 5,300 pairs a kilocycle, which the testbench's workload run measures at the
particle port. Its window starts at a beat of a j record that had to wait for ``s_axis_tready`` and
ends at the beat in the same place of the end record, which must also have waited. The ingress
buffers are full at both ends, so the window lasts exactly as long as the issue of the j records
inside it, and each of those records counts one pair for every loaded i-particle. The margin of 33
covers the few cycles in which the ingress holds for a full candidate FIFO.

Inside the macro, a sweep's pairs run from the first beat of its first j record at a tile's ``jb_``
pins to the last end marker at the tiles' ``cand_`` pins, which a tile sends after its last
accumulator update. That window also holds the hub skew and one pass through the tile pipeline, so a
short sweep shows a lower rate over it. Two latencies lie outside both windows and are reported on
their own: the fill latency, from the acceptance of the first beat of the first j record at the port
to that beat at the first tiles' ``jb_`` pins, and the flush latency, from the last end marker to the
acceptance of the sweep's last result beat. The testbench measures these at the tiles' pins in RTL
runs only, because the sign-off runs of the testbench also simulate netlists and see the ports alone.

An end record closes the sweep. Once it has passed every tile pipeline and every list manager has
written its last entries, the drain reads each i-particle's six accumulators and its list and sends
one result record for each loaded i-particle.

Tile
----

The tile is a pipeline of fixed latency with no stall. It sees component c of the current j record in
cycle c of each three-cycle pair slot.

=========== =================================================================================
Stage group Work
=========== =================================================================================
J           j operand register, holds the three beats and replays them for each slot
D           position difference in 64-bit fixed point, velocity difference in fp24
C           conversion of the difference to fp24
P           squares and dx.dv products on 16-bit significand multipliers
S           r^2 and dx.dv once a pair, then s and q through the scale
N           neighbor compare against the threshold, own-index check, candidate to the top
K           scalar unit, g0 and g1 from the kernel tables
M           a = m g0 and b = m g1 q, once a pair
F           force and jerk of each component
A           conversion to fix64 and accumulation in one cycle
=========== =================================================================================

The total latency is ``TILE_LATENCY`` in the shared package, and the ingress and the candidate FIFOs
are sized from it. The difference and velocity of each component wait for the scalar result in a
small register file for each slot rather than in a long shift chain.

Every datapath group has its own clock gate, and the whole tile sits behind one root clock gate at
its clock pin, enabled by ``clk_en``. The 64-bit registers (j position, i positions, differences and
accumulators) are placed by script in columns ordered by bit, bit 0 nearest the pins, in the lower
third of the tile. The scalar unit and the multipliers sit above them. At least 95% of these
registers must lie within 2 um of their scripted site in the routed tile.

The lower third holds two rows for each bit, so two words share a column. They stand side by side
in the first row of each bit, and the second row stays free of slice flops. A scan flop blocks M2
over its width, and with a flop in every row the horizontal wires had to climb to M4 at every
column, which left 218 tracks of global-route overflow there (run r07). The free rows let M2 cross.
The drain register's column stands between the force and the jerk columns, above the drain pins,
so that its 64 wires to the pins and the selection in front of it stay short. The two changes took
the tile's global-route overflow to 0 (run r09).

Top
---

============================ ============ =====================================================
Unit                         Place        Work
============================ ============ =====================================================
Ingress                      west end     stream slave with a two-entry skid buffer, record
                                          parser, i-load order, j pacing, hold on a near-full
                                          candidate FIFO
Broadcast hubs (4)           spine        register the bus and pass it east, drive four tiles'
                                          ``jb_`` pins, ``clk_en`` and reset, select drain words
Candidate FIFOs (16)         spine        one beside each tile's pins, narrow words, carry the
                                          end marker
List managers (4)            spine        pop up to two candidates a cycle, pair two entries
                                          into a 64-bit word, one write a cycle through a short
                                          queue, count and flag overflow at 64
SRAM wrappers (4)            spine        256 x 64, one in the middle of each hub
Drain                        east end     reads accumulators and lists after every list manager
                                          is done, forms the result stream
Register block               west end     configuration, status and counters on ``clk_reg``,
                                          toggle handshake to ``clk_core``
============================ ============ =====================================================

Tiles are numbered t = 2 x column + row, with column 0 at the west and row 0 above the spine. Hub k
serves columns 2k and 2k + 1, so SRAM k holds the lists of i-particles 8k to 8k + 7, 32 words each.
Each hub adds a register stage to the bus, so column pair k sees a beat k cycles after pair 0. Tiles
need no lockstep, but the hold, the end record and the clock enables allow for that skew.

Four tiles make at most four candidates every three cycles, which is two list words every three
cycles once entries are paired. A list manager that pops two candidates a cycle therefore keeps up
even when every pair is a neighbor.

The candidate FIFO depth follows from what is still in flight when the ingress holds. A FIFO that
reaches its near-full level of 2 stops j issue one cycle later, and the last record started before
that reaches hub k's tiles 2 + k cycles after the hold. Candidates can then still arrive for
``CAND_LATENCY`` + 4 + 2 = 26 cycles (``CAND_LATENCY`` is 20 in the shared package, an upper bound of
the tile's 17 at two slots and 20 at three), which is 9 more at one every three cycles. The depth is
therefore 2 + 9 = 11. A FIFO word holds the slot and the 22-bit list entry, with the end marker kept
as a flag beside the words. In normal running a list manager keeps every FIFO at one entry or less,
so the hold is a guarantee against a stalled list manager rather than part of the steady state.

=========== ============ ======= =====================================================
``I_SLOTS`` i-particles  SRAMs   Mapping
=========== ============ ======= =====================================================
1           16           4       one a hub, half used
2 (planned) 32           4       one a hub, i-particles 8k to 8k + 7
3           48           6       one a hub, plus one shared by hubs 0 and 1 and one by
                                 hubs 2 and 3, each with a write arbiter
=========== ============ ======= =====================================================

A config record is issued only once the tile pipelines are empty, so it applies to every later
record in stream order.

Cell budget of the top
~~~~~~~~~~~~~~~~~~~~~~

The specification sizes the top at 36,000 cells and the tile at 56,000, twice the requirements'
18,000 and 28,000. The first synthesis of ``nfp_top`` gave 22,495 cells with the tiles as black
boxes (slow corner, registers kept). The candidate FIFOs are the largest block, as the plan
expected. Each FIFO entry, list word and queue entry has its own clock gate, which removes the
enable multiplexer on every stored bit; a first version without them had 37,224 cells.

.. list-table::
   :header-rows: 1

   * - Block
     - Copies
     - Registers in all
     - Cells in all
   * - Candidate FIFOs
     - 16
     - 4,288
     - 8,051
   * - List managers
     - 4
     - 2,700
     - 6,825
   * - Hubs (bus, reset and enable stages, drain path)
     - 4
     - 1,052
     - 3,024
   * - Drain
     - 1
     - 527
     - 1,564
   * - Ingress
     - 1
     - 773
     - 1,521
   * - Status
     - 1
     - 98
     - 545
   * - Register block and crossing
     - 1
     - 122
     - 583
   * - Total, with 283 clock gates
     -
     - 9,573
     - 22,495

Placement, the clock tree and hold repair add about as many cells again at the top, mostly hold
buffers. Until run r09 most of these sat on shift paths between flops on different clock leaves,
since the chains were stitched before the tree; with the chains ordered by leaf after the tree the
top has 40,900 placed cells, of which 7,468 hold buffers, 3,454 timing-repair buffers, 811 port
buffers and 778 tree buffers (run r10), and 40,487 in the build of release 1.0, of which 7,252 hold
buffers, 6,051 slew buffers, 3,447 timing-repair buffers, 794 port buffers and 826 tree buffers
(run r11). Release 1.1 places 31,448 (run r13): 4,182 hold buffers and delay cells, 1,225 slew
buffers, 2,224 timing-repair buffers, 935 port buffers and 792 tree buffers. The router's repair no
longer cures noise on nets into or over the tiles, the hold repair may use the delay cells, and the
timing-driven placer keeps none of its own buffers (run r12). Release 1.2 places 32,133 (run r15),
285 of them spare cells, with 4,598 hold buffers and delay cells, 1,342 slew buffers, 2,065
timing-repair buffers, 937 port buffers and 797 tree buffers. What hold cells remain sit on the
``clk_reg`` paths with their 150 ps hold uncertainty, on the stream inputs, whose minimum delay at
the macro's port is 0, and on shift paths where a chain passes from one leaf to the next.

The first synthesis of ``nfp_top`` reports its cells by block against this table. If a block is off
by more than a tenth, the budget is corrected here with its cause, and no logic is added or removed
to meet it.

Floorplan
---------

The macro is a 2:1 rectangle. Eight tiles stand in a row above a horizontal spine and eight below it,
and the spine holds the top logic and the SRAMs. The upper row is placed in R0 and the lower row is
the same master mirrored about X, so that every tile's pins face the spine.

Sizes
~~~~~

We derive the sizes from the tile's cell area, the tile utilization of 60%, the tile aspect of 0.5
(width over height) and the 2:1 outline.

======================= ============================================ ============
Item                    Derivation                                   Value
======================= ============================================ ============
Tile cell area          first estimate, refreshed from synthesis     3,600 um2
Tile area               3,600 / 0.60                                 6,000 um2
Tile width w            sqrt(6,000 x 0.5)                            55 um
Tile height h           2 w                                          110 um
Channel c               between tiles, at most 12 um                 12 um
End zone E              ingress and register block at the west,      32 um
                        drain at the east, full height
Die width W             8 w + 7 c + 2 E = 440 + 84 + 64              588 um
Die height H            W / 2                                        294 um
Edge margin m           tile row to the die edge                     2 um
Spine height S          H - 2 h - 2 m                                70 um
======================= ============================================ ============

Because h = 2 w, the spine height can also be written S = 3.5 c + E - 2 m, which shows that the
spine is set by the outline and not by the top's area. The spine between the end zones offers about
37,000 um2, far more than the top's cells need, so it stays open for the broadcast wiring and
the repeaters. The die is about 0.17 mm2. Its final size is fixed at freeze from the routed tile.

Each hub spans two tile columns, 2 w + 2 c = 134 um. Its SRAM (16.72 x 42 um, R0 or MY) is centered
in the hub with its pins, all on one edge in M4, toward the hub logic. In the 70 um spine the SRAM
leaves 14 um above and below it for the hub's rows of cells.

Edges and layers
~~~~~~~~~~~~~~~~

========================= ==================================================================
Item                      Plan
========================= ==================================================================
West edge                 ``s_axis_``, ``reg_``, both clocks, both resets, half the scan ports
East edge                 ``m_axis_``, the other half of the scan ports
Tile pins                 all on the spine-facing edge, signals on M4 and M5
Tile layers               M1 to M5, power pins on M5
Top layers                signals M1 to M7, with M6 and M7 also over the tiles
Power                     M8 and M9 mesh, with stacks to the tiles' M5 and to the spine's
                          M5 and M1 rails
========================= ==================================================================

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is closed alone, so its port budgets must stand for the top's wires before the top is
placed. We estimate them with repeated-wire delay models. The register in a hub that drives a tile
pin sits up to about 92 um from the farthest of its pins. That is 35 um across half of the spine
plus up to 57 um along it, where the SRAM's halo pushes the register away from the hub's center.

The delay per unit length of an optimally repeated wire is taken from "An interconnect width and
spacing optimization model considering scattering effect" (Zhu, Wan and Yang), section 2.1, Delay,
equations (2) to (4). It needs the repeater's output resistance r_s, input capacitance c_0 and
output capacitance c_p, and the wire's resistance r and capacitance c per unit length. For a net
with several sinks we follow "Interconnect Delay and Area Estimation for Multiple-Pin Nets" (Cong and
Pan), sections Single Critical Sink with buffer insertion (BISWS) and Multiple Critical Sinks. There
the delay to the farthest sink follows the linear model T = tau l + t_g of the two-pin net, and the
tree delay is that of its worst leaf.

The wire values are ASAP7's M4 and M5 from the platform's extraction settings (M4 20.3 ohm/um and
0.189 fF/um, M5 19.3 ohm/um and 0.172 fF/um), on the 24 nm wide, 48 nm pitch tracks of the technology
LEF. The repeater values come from the LVT inverter INVx1 in the Liberty tables, with r_s taken as the
slope of delay against load and c_p as its intrinsic delay over r_s. M4 is the slower layer, so we
use it throughout.

=============================== =============== ===============
Quantity                        SS              FF
=============================== =============== ===============
r_s (INVx1)                     4.46 kohm       2.16 kohm
c_0 (INVx1)                     0.60 fF         0.71 fF
c_p (INVx1)                     1.24 fF         1.63 fF
tau, M4                         0.454 ps/um     0.351 ps/um
Repeater spacing h_opt, M4      65 um           51 um
Repeater size k_opt, M4         8.3             5.3
Repeated wire over 92 um        41.8 ps         32.3 ps
=============================== =============== ===============

The budget of an input adds, at SS, the hub register's clock-to-output (DFFHQNx1, 69 ps), the
repeated wire over 92 um (41.8 ps), one repeater's intrinsic delay t_g (BUFx4, 26 ps), the late
derate of 5% and the 30 ps by which sign-off lets a port register differ from the mean clock arrival.
An output adds the wire and repeater, two levels of selection in the hub (50 ps) and the capturing
register's setup (14 ps), with the same derate and skew. The minimum of an input is the hub
register's fastest clock-to-output at FF (26 ps) with the early derate and no wire, since the
nearest pin can lie beside the register, rounded down to 20 ps. The minimum of an output is 0,
because the capturing register's hold at FF is below the tile register's clock-to-output.

The input minimums were then taken from the placed and routed top. Its flat timing at FF, with every
tile as its netlist, gives for each input group the earliest arrival at any tile pin less the early
clock arrival at the tile's reference register, the register that the budgets count from. Each
minimum is that arrival less a margin of 6 ps, the hold that flat timing reads worse than the tile
alone. The budgets stand in the table below; with 20 ps every input group had hold buffers in the
tile for arrivals that the hubs never deliver (review R11). The top of run r10, built on tiles with the
minimums of run r09, delivered ``rst_core_n`` at 36.0 ps, under the 40 ps taken from run r09, so that
minimum was taken again from run r10. The top of run r12, with its new repair settings, delivered
``clk_en`` at 30.4 ps, under the 31 ps from run r09, so that minimum was taken again from run r12.
The tile's layout came out the same with either minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Estimate at SS
     - Max budget
     - Min budget
     - Load
   * - ``jb_`` in
     - (69 + 41.8 + 26) x 1.05 + 30 = 174 ps
     - 200 ps
     - 40.0 - 6 = 34 ps
     -
   * - ``drain_addr`` in
     - as ``jb_``, 174 ps
     - 200 ps
     - 41.7 - 6 = 35 ps
     -
   * - ``rst_core_n`` in
     - as ``jb_``, 174 ps
     - 200 ps
     - 36.0 - 6 = 30 ps (run r10)
     -
   * - ``cand_`` and ``drain_data`` out
     - (41.8 + 26 + 50 + 14) x 1.05 + 30 = 168 ps
     - 200 ps
     - 0
     - 17 fF
   * - ``clk_en`` in
     - as ``jb_``, 174 ps
     - 400 ps
     - 30.4 - 6 = 24 ps (run r12)
     -
   * - ``scan_in`` and ``scan_out`` at the functional clock
     - the top's nominal 100 ps plus 330 um from the die edge, (150 + 26) x 1.05 + 30 = 215 ps
     - 350 ps
     - 0
     - 17 fF
   * - ``scan_in`` and ``scan_out`` in shift mode
     - the top's budget of 2,000 ps plus the same wire
     - 2,250 ps
     - 0
     - 17 fF

We round the estimates up to the next 50 ps. The tile's inputs go straight into registers and its
outputs come straight from registers, so the tile needs far less than the 770 ps that these budgets
leave it. The output load is one optimally spaced M4 segment (65 um, 12.3 fF) and the repeater that
it drives (k_opt x c_0, 5.0 fF). The driving cell of every input is BUFx2.

The ``clk_en`` budget is set by the early clock at the tile's root gate (see Clocks). The tile side
must fit the gate's setup (45 ps at SS), the tile's insertion delay and about 20 ps from the pin to
the gate into the period less the setup uncertainty. With an insertion delay of 250 ps, at most 1000
- 30 - 250 - 45 - 20 = 655 ps can go to the hub. The hub needs about 174 ps, as for the bus. A budget
of 400 ps leaves about 225 ps of slack on the hub's side and 255 ps on the tile's.

The constraints in ``constraints/nfp_tile`` carry these budgets, and the tile's sign-off
configuration holds them as port limits. Once the tile's tree is built, the budgets are refreshed
from its measured insertion delay, and flat timing across the hierarchy checks the ``jb_``,
``cand_`` and ``drain_`` paths against the tile's own slacks.

Clocks
------

``clk_core`` enters at the west edge at the middle of the spine. The tree builder builds the top's
tree from that port, with clock wires estimated on M5, buffers of BUFx12f, BUFx8 and BUFx4f, and its
skew bounded at 25 ps. Its sinks are the top's registers and clock gates and the sixteen tiles'
``clk_core`` pins. The tile's timing view states its insertion delay, and the tree builder balances
each tile pin against it, so that the tile's registers and the hub's registers see the same edge.
The tile's pin, and the root clock gate right behind it, are therefore clocked early by that
insertion delay. The enable of the root gate comes from a hub flop on the late clock, so its path is
short by the same amount. That flop is placed beside the tile's pins and sits on an ungated clock,
and its budget is derived under Tile port budgets.

The tree builder would put the SRAMs on the same macro tree as the tiles, and it then clocked an SRAM
well ahead of the hub registers around it. Each SRAM's clock pin is therefore taken off the clock net
before the tree is built. Afterwards it gets a copy of the leaf buffer of the register nearest to it,
placed beside the pin and driven from the net one level above that leaf, so the SRAM is clocked as
its neighbours are.

========================= ======================= ======================= =====================
Clock arrival             SS                      FF                      Run
========================= ======================= ======================= =====================
Tile ``clk_core`` pins    257.4 to 286.7 ps       176.8 to 194.0 ps       r13
Tile registers, from pin  230.1 to 247.1 ps       137.0 to 147.4 ps       r13
Top registers             494.2 to 538.8 ps       313.3 to 340.5 ps       r13
SRAM clock pins           530.8 to 538.8 ps       325.4 to 340.5 ps       r13
``clk_reg`` registers     58.1 to 60.1 ps         33.7 to 35.7 ps         r13
========================= ======================= ======================= =====================

The arrivals are taken midway between early and late, on the routed views with their extracted
parasitics, by the project's skew check. The mean at the top's ``clk_core`` registers is 515.9 ps at
SS, and a tile's registers, at its pin's arrival plus its own mean of 237.7 ps, arrive at 495.1 to
524.4 ps, within 21 ps of it. In run r11 the top's mean was 477.0 ps and the tiles' registers came
within 7 ps of it; the tree of release 1.1 is about 40 ps longer.

The plan had a designed trunk along the spine on M6 and M7 with a non-default rule, tapped once for
each end zone and each hub. It was tried twice (run r04) and set aside. Below each tap the registers
had to wait for the tiles' insertion delay, and each gated net was built apart, so the registers
within a tap spread widely. The mean register latency was 760 ps against 680 ps from the tree
builder, and over 8,400 hold misses were left against about 3,500, more than hold repair could
take. The tree builder's tree passed every clock check of sign-off.

Port budgets at both levels count from the mean clock arrival at that level's registers, so the
insertion delay cancels. Sign-off holds the port registers within 30 ps of that mean on ASAP7. The
end-zone registers are therefore balanced with the rest of the top, and every top output comes
straight from a register through a buffer. The clock slew at the register pins must stay within
60 ps at the typical corner.

``clk_reg`` serves only the register block and the register side of the crossing, both in the west
end zone. The two clocks are asynchronous. Every path between them passes a two-flop synchronizer
(``nfp_sync``) or carries data that is held for the whole toggle handshake. The held registers have
no reset and load only when their side starts or serves a transfer, so a reset of either side
leaves them as they are while the other side may still sample them. These paths are bounded
by a maximum delay of one ``clk_core`` period (1000 ps) without clock latency and have no hold check,
so the held data always settles before the synchronized toggle samples it.

========== ============ ============ =============================================
Clock      Functional   Shift        Uncertainty (setup, hold)
========== ============ ============ =============================================
clk_core   1000 ps      10000 ps     30 ps, 10 ps
clk_reg    5000 ps      10000 ps     150 ps, 150 ps
========== ============ ============ =============================================

Every timing run derates cells and nets by 5% early and late. The SRAM model has only a typical view,
so its own delays are derated by 10%.

Resets and modes
----------------

Both resets are synchronous inputs. Each is registered at its port and passed down a pipeline of one
stage a hub and one a tile. The reset stages and the ``clk_en`` registers sit on ungated clocks, and
every clock gate is forced on while its domain's reset is asserted. A reset thus reaches every flop
even when the macro is idle. Each domain can be reset alone, and the Interface chapter gives what
each reset clears and its minimum length.

====== ======================== ================ ==========================================
Mode   Clocks                   ``scan_en``      Constraints
====== ======================== ================ ==========================================
func   1.0 GHz and 200 MHz      0                ``func.sdc``
shift  both at 100 MHz          1 (tile), free   ``shift.sdc``, resets held inactive
                                (top)
====== ======================== ================ ==========================================

The top's shift mode leaves ``scan_en`` free, with the 2 ns that the tester takes on the chains'
inputs, so that the enable's switching is timed at the shift clocks into every scan flop, clock gate
and tile. The tile's shift mode holds it at 1, and the tile's flow times it at the functional clock
against a budget of 250 ps.

Each level has both files in ``constraints/``, and a third, ``flow.sdc``, for the layout flow. It
has the functional clocks with ``scan_en`` left free, so that the shift paths get hold repair. The
flow reads the file again after the clock tree is built, and the port budgets then count from the
measured mean arrival.

Power
-----

Static IR drop may take 2% of the supply on each rail. The two levels share it, because their drops
add. The tile may take 0.5% and the top's grid, from the M9 pins down to the tile pins, 1.5%. Each SRAM
counts as 1.5 mW.

The top's grid has M1 and M2 rails and M5 straps in the spine and the end zones, and an M8 and M9
mesh over the whole die with straps 1.6 um wide in pairs at a pitch of 5.4 um. Stacks of at most
four cut rows (the M6 width rule) join M8 to the tiles' M5 straps and to M5 straps over the SRAMs.
Each tile's current leaves through the stacks where its M5 straps cross M8, so the first pitch of
10.8 um gave 1.49% at the top (run r07), and 5.4 um gave 0.75% (runs r10 and r11).

Each rail's worst drop sits in one row of tiles, VDD's above the spine and VSS's below it (run r11:
VDD 0.75% above and 0.53% below, VSS 0.84% above and 0.90% below). The stack counts are the same in
both rows, and the mirrored tile's straps are symmetric about its centre line. The cause is the
way the analysis loads a tile: its abstract draws the whole tile current at one point on each M5
strap, at the tile's centre line, and the M8 pitch meets the two rows' centre lines 1.08 um apart in
phase. In the lower row that point lies midway between two VSS straps on M8, 2.70 um from each
(1.62 um above), while a VDD strap on M8 passes 0.10 um from it (0.98 um above), so the short M5 run
to the nearest stack adds about 1 mV of VSS drop below the spine and 2 mV of VDD drop above it.
Raising the lower row by 4.32 um would put both rows in the same phase, for an estimated 0.84% on
both rails; we left the floorplan as it is, since both rails are within the top's share.

With no records flowing, the standard-cell power must be at most 15% of that of the sustained
workload, both at TT (0.70 V, 25 C) with the testbench's activity. The workload run prints the busy
and idle windows that these two figures use. This ratio closes only if almost nothing is clocked
when idle. Every tile's root gate is then off and the hub registers are gated. What keeps running
is the top's clock trunk, the reset and enable stages, the ingress, which must see the next beat, and
the register block.

Scan
----

Every flop of the design is on a scan chain of at most 300 flops. The spare flops are not (Spare
cells). A chain stays within one level and one clock
domain, so no lockup latches are needed. Clock gates take ``scan_en`` on their test input. No chain
ends on the first stage of a synchronizer.

The chains are stitched by location after a first placement, and put in order again once the clock
tree is built: each chain's flops are grouped by clock leaf, the next group is the one nearest the
chain's end so far, and each group is walked by nearest neighbour. A shift path within a leaf needs
almost no hold buffer, and one between leaves nearly always does, so the tile's hold buffers fell
from 1,689 to 786 and the top's from 11,754 to 7,468 (run r09), for 14% more chain wire in the
tile.

============= ===================== ========= ================================
Level         Domain                Chains    Capacity at 300 flops
============= ===================== ========= ================================
``nfp_tile``  ``clk_core``          16        4,800 flops
``nfp_top``   ``clk_core``          44        13,200 flops
``nfp_top``   ``clk_reg``           2         600 flops
============= ===================== ========= ================================

With sixteen tiles the macro has 16 x 16 + 46 = 302 chains, numbered as the Interface chapter gives.
The first estimate of about 3,600 tile flops proved low. The first synthesis of the tile gave about
4,100 registers and the top about 11,700, most of them in the candidate FIFOs, so the chain counts
were raised from 14 and 32 to 16 and 44 before any layout was made. Sixteen chains leave the tile
about 15% of headroom.

Testbench
---------

The top-level testbench reaches the macro through its ports only. It compares every result beat
with the reference model's expected beats, in order and bit for bit, and checks the handshake rules
of both stream ports and of the four-phase register port. The ports must also stay quiet during a
reset and for a few cycles after it.

The checks of each domain arm at the first reset of that domain that the bench drives. The compute
checks arm at the first compute reset and the register checks at the first register reset. The
candidate FIFO scoreboard of the directed runs also arms at the first compute reset. Before a
domain's reset has acted the interface defines none of its outputs, and a random start state can
offer a beat or leave a reset level low, so nothing is checked there.

Threshold voltages
------------------

LVT is the default and is not limited. It also gives the flops and the clock buffers. SLVT may take
at most 25% of the cells at each level, and it is kept for the paths that need it most: the dx.dv
product that feeds the changeover derivative and then every jerk component, the normalizers and
the 16-bit significand multipliers.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after tape-out can be fixed by a new set of
metal and via masks alone. A late fix usually changes one register's next state or one enable in a
unit, which takes a few gates and now and then a register, so each group holds a small kit of the
kinds such a patch is built from. The kit is the same in every group:

============== ============================== =======
Kind           Cell                           Count
============== ============================== =======
inverter       ``INVx2_ASAP7_75t_L``          2
buffer         ``BUFx2_ASAP7_75t_L``          2
NAND           ``NAND2x1_ASAP7_75t_L``        2
NOR            ``NOR2x1_ASAP7_75t_L``         2
AOI            ``AOI21x1_ASAP7_75t_L``        2
               ``AOI22x1_ASAP7_75t_L``        1
OAI            ``OAI21x1_ASAP7_75t_L``        2
               ``OAI22x1_ASAP7_75t_L``        1
XOR            ``XOR2x1_ASAP7_75t_L``         1
flip-flop      ``SDFHx1_ASAP7_75t_L``         2
tie high       ``TIEHIx1_ASAP7_75t_L``        1
tie low        ``TIELOx1_ASAP7_75t_L``        1
============== ============================== =======

That is 19 cells and about 2.5 um2 a group. We aim at about 1% of each level's cells. The tile has
14 groups (266 cells, 0.95% of 28,013 placed cells) and the top 15 groups (285 cells, 0.89% of
32,153), which costs under half a point of utilization at either level. Since every tile carries
its own spares, the macro holds 4,541 in all. One group is enough for a patch of about ten gates in
its unit, and a larger patch can draw on the neighbouring groups.

The groups stand where a late fix would need them, along the data flow:

============= ======================================================================================
Level         Groups
============= ======================================================================================
``nfp_tile``  one in each unit (j operand, slots, difference, pair, kernel, mass, product, sum,
              operand file, force, accumulator, control), and two between the bit-slice columns, in
              the gaps at 30% and 70% of the tile's width, halfway up the slice rows
``nfp_top``   the ingress, each hub's own registers, each hub's list manager and its candidate
              FIFOs, the drain and the register block
============= ======================================================================================

A group's anchor is the median position of its unit's named registers after placement. Its cells
are placed there and legalized into free sites nearby while every other cell is held, so nothing
of the placement moves. The spare stage runs between placement and the clock tree, so the tree,
routing, fill and the power grid all see the spares.

Every spare is named ``spare_GROUP_KIND_INDEX`` (``spare_regs_aoi21_0``, say), so that the spare
list and the checks can find them. Each group's tie-low cell drives every spare input in the group
on the net ``spare_GROUP_low``. A rewired input that needs a 0 takes that net, and one that needs a
1 takes the group's free tie-high cell. The spare gates and tie cells are kept out of timing repair
(dont-touch), so that no repair resizes or removes them.

A spare flop is clocked from the clock net that most of its unit's registers have before the tree
is built, so the tree builder balances it with them. An ECO that uses it then needs no change to
the clock tree, and the cost is one clock pin a flop (28 in a tile, 30 at the top), which the
unit's clock gate stops with the rest when it is idle. Its data, scan input and scan enable are
tied low. The spare flops are on no scan chain. The chains are stitched before the spares are
placed, and keeping the spares off them means that a spare taken into use changes neither the
order nor the length of any chain handed to test. An unused spare holds a constant and needs no
test. An ECO that uses a spare flop leaves it off the chains, and the chains' flop count for test
stays as the Scan section gives.

Metal-only ECOs
~~~~~~~~~~~~~~~

A change that the spares can take is made on the routed top by a metal-only ECO, which keeps every
cell, the pins, the outline, the tiles and the power layers. The scripts in ``eco/`` made revision 2
(``ID`` 0x4E465002, one line of the register block) from revision 1's routed top in this way.
Revision 3 is laid out from its RTL, and ``eco/derive_patch.py``, which derives the patch of an RTL
change, runs at commit c18afa2, where ``make eco`` builds the base from the RTL with the revision-1
ID and then works on its routed database. The build runs ``eco/eco.tcl`` on the 1.1 GHz top with a
patch written by hand (``eco/nfp_top_1100_drain_addr.tcl``, Tile hold recovery), between its route
and final stages.

The patch is derived from two netlists. The current RTL is synthesized with the base's settings, and
``eco/derive_patch.py`` simulates every register's next state in that netlist and in the base's
routed netlist over the same random register, macro and port values. Only ``reg_rdata[0]`` and
``reg_rdata[1]`` differ. Where they differ, the base holds the old ID bit, so the new next state is
the old one with one term cleared (bit 0) or set (bit 1). That term is the condition under which
the register block loads ``ID``, and the base already has it as the AND of two of its nets, which
the script finds by their simulated values among the nets that feed the two registers. Each bit
then takes an
AOI21 and an inverter from the register block's spare group, at the input of the hold cells ahead
of the register, so that the new path keeps their delay. The script checks the patched next state
against the revised netlist before it writes the patch.

``eco/eco.tcl`` rewires the four spares and the two hold cells' inputs on the base's database.
A net that lost a pin loses its wire and is routed again on M2 and M3. A net that only gained pins
keeps its wire, which the router extends, and it is held to M2 and M3 too where its wire lies
there. The router joins a new pin to an existing net where that net's wire runs, so the patch
script prefers, among the pairs of nets that give the term, the pair on the lowest layers. The
stock flow's final steps then extract and write the ECO's views. The ECO changes wiring on M1 to
M4 and the vias V1 to V3 only: M4 because two of the nets that lost a pin had run on it and one
joined net runs there. M5 to M9, their vias, every cell, the fill, the pins and the outline stay
as the base's. The sign-off command's ``frozen`` check compares the result with the base, and its
``equiv`` and ``rtl`` checks prove the ECO's netlist against the revised synthesis and the RTL.

Speed grades
------------

The macro is built in two speed grades on one floorplan, each laid out from the RTL of revision 3
with no ECO. The 1.1 GHz grade serves a product that takes the macro as a drop-in at a faster clock.

========================= ======================================= =======================================
Item                      1.0 GHz grade                           1.1 GHz grade
========================= ======================================= =======================================
``clk_core`` in ``func``  1000 ps                                 909 ps
Levels and configurations ``nfp_tile``, ``nfp_top``               ``nfp_tile_1100``, ``nfp_top_1100``
RTL                       revision 3                              revision 3
Build folders             ``build/nfp_tile``, ``build/nfp_top``   ``build/nfp_tile_1100``,
                                                                  ``build/nfp_top_1100``
Settings                  ``flow/nfp_tile``, ``flow/nfp_top``,    ``flow/nfp_tile_1100``,
                          ``constraints/nfp_tile``,               ``flow/nfp_top_1100``,
                          ``constraints/nfp_top``                 ``constraints/nfp_*_1100``
Hand-off views            ``build/handoff``                       ``build/handoff_1100``
========================= ======================================= =======================================

What the grades share
~~~~~~~~~~~~~~~~~~~~~

Both grades have the same ports, the tile master's outline (58.752 x 116.640 um) and pins, the top's
outline, pins, tile and SRAM places, the bit slices, the spare-cell plan, the scan plan, the power
grids of the tile and of the top's tiles and SRAMs, and the tile port budgets' maximums; the
grade's input minimums are its own, as given below. The grade's floorplan takes the outline as
numbers, and every pin of both levels is copied from the 1.0 GHz grade's routed DEF and fixed there (``flow/common/pins_from_def.tcl``),
because the pin script places the pins by the netlist, and the grade's netlist is a new one. The
sign-off command's ``frozen`` check compares the grade's pins, pin order and outline with the 1.0 GHz
grade's, and our own check compares the tiles' and SRAMs' places.

The shift mode is the same in both grades (both clocks at 10 ns), and so is every other limit: the
uncertainties, the 5% derates, the port budgets of the requirements, ``clk_reg``, the IR drop, the
layers, the cell counts, the die area and the throughput goal per kilocycle.

What differs
~~~~~~~~~~~~

======================= ========================================= =========================================
Item                    1.0 GHz grade                             1.1 GHz grade
======================= ========================================= =========================================
Synthesis               at 1000 ps, SLVT where its estimate       at 909 ps, the same leakage price; SLVT
                        needs it                                  13.5% of the tile's synthesized cells
SLVT in layout repair   none at either level                      none in the tile; logic cells at the top
                                                                  from the tree on
SLVT expected, routed   tile 3%, top 0%                           tile 8%, top 3% (stream ports and the
                                                                  drain's enables)
Setup and hold margins  tile 20 ps setup; hold 6 ps at FF at      the same, but the tile's hold 8 ps at
                        both levels                               every corner (below)
Clock tree              skew 25 ps, slew 60 ps, BUFx12f, BUFx8    the same targets and buffers, no
                        and BUFx4f, double spacing on root nets   double-spacing rule
Top grid                four cut rows in every M5-to-M8 stack     two in the top grid's own stacks
Drain output stage      placed freely                             fenced in the east end zone, its gates
                                                                  a buffer later, ``m_axis_tready``'s
                                                                  hold repaired from global routing on
Top global routing      the platform's 25% reserve on each layer  22% on M4 and M6; input ports' buffers
                                                                  put back after the repairs
Tile input minimums     one figure for every corner, at FF        one for each corner, SS, TT and FF
                        (Tile port budgets)                       (Tile hold recovery)
Tile hold repair        slow and fast in one set of constraints;  SS, TT and FF, each in its own mode;
                        6 ps, with slack kept in hand             8 ps, only ends that miss it
Top ECO                 none                                      a spare buffer on one tile input that
                                                                  the hub delivers under its minimum
======================= ========================================= =========================================

How the grade closes
~~~~~~~~~~~~~~~~~~~~

Synthesis sets most of the grade's speed. At 909 ps it maps the tile with SLVT on the cones that its
estimate needs, 13.5% of the cells against 9.1% at 1.0 GHz, and 1.8% more cell area (3,576 against
3,512 um2). The tile's layout repair still takes LVT only, as in the 1.0 GHz grade, and the tile then
places with +14 ps of setup at SS and routes at 65.7% utilization, against 65.2% at 1.0 GHz. The layout steps of
the tile are otherwise the 1.0 GHz grade's.

The top needed three changes, all at the drain's output stage, whose 129-bit output register and
two-entry output buffer are clocked through three gates enabled from ``m_axis_tready``. The tree
clocks those gates about 80 ps ahead of the mean register arrival at SS, because each drives 129
registers, and the input's budget counts from the mean:

* The output stage (the m_axis register, ``m_axis_tvalid``, the output buffer, its count and gates)
  is fenced into the east end zone beside the m_axis pins. Left free, the placer put
  ``m_axis_tvalid`` in the spine, 250 um from its pin, and ``m_axis_tready`` crossed that distance
  twice on its way to the gates.
* Until the tree is built, the flow's constraints give ``m_axis_tready`` 590 ps in place of 500 ps,
  so that synthesis and placement, whose clocks are ideal, see the early captures.
* After the tree, the three gates' clock pins take a BUFx4f on each clock net that feeds them
  (two in the release build), which moves their registers to the mean arrival (they were about
  20 ps ahead) and gives the enables that delay.

From the tree on, the top's repair may take SLVT logic cells. Registers and clock gates stay LVT in
both grades.

Tile hold recovery
~~~~~~~~~~~~~~~~~~

Up to release 1.3.1 the grade's tile had a hold buffer on almost every input bit (185 on 138 of its
143 bits, 736 hold buffers in all). The input minimums were FF figures, but one SDC held them at every
corner. At SS the 5% derates over about 230 ps of tree put a capturing register's late edge 44 ps
after the reference register's early one, so with 10 ps of uncertainty and the hold time the ``jb_``
bits needed about 60 ps and had about 58; at FF they had 9 ps to spare. A trial that clocked the
input registers one tree level early (run r18) left 50 input buffers and was not carried. From
release 1.4 the grade tile's minimums are budgets of each corner, and its flow repairs each corner
against its own.

Budgets by corner. Each hub input class gets a minimum at SS, TT and FF: the earliest arrival that
the grade top's hubs deliver to that class in flat timing at that corner (release 1.3.1, run r20),
less a margin. The margin is the 6 ps by which flat timing read hold inside the tile worse than the
tile alone at FF (Tile port budgets), scaled as the arrivals scale: the ``jb_`` arrival at SS is
2.1 times that at FF and at TT 1.4 times, so the margin is 12 ps at SS and 9 ps at TT.

.. list-table::
   :header-rows: 1

   * - Class
     - Delivered SS, TT, FF (run r20)
     - Minimum SS
     - Minimum TT
     - Minimum FF
   * - ``jb_``
     - 99.3, 67.1, 47.6 ps
     - 87 ps
     - 58 ps
     - 41 ps
   * - ``drain_addr``
     - 112.3, 81.6, 59.9 ps
     - 100 ps
     - 72 ps
     - 53 ps
   * - ``rst_core_n``
     - 99.1, 69.7, 51.2 ps
     - 87 ps
     - 60 ps
     - 45 ps
   * - ``clk_en``
     - 97.7, 64.8, 44.4 ps
     - 85 ps
     - 55 ps
     - 38 ps

The grade tile's constraints (``constraints/nfp_tile_1100``) take the corner from sign-off's
session, ``SIGNOFF_CORNER``, and fail without it. The shift mode holds the same minimums, since the
scan flops' D inputs keep their hold arcs there. The tile's sign-off configuration holds one
figure for each port in every mode and corner, against which the constraints' minimum may be no
larger, so its entries hold the SS minimums, the largest; the flat check of the top holds each
corner's delivered minimum to that corner's own figure (``make check-flat-1100``), and
``make check-flat-planted-1100`` shows it failing on a ``jb_`` minimum raised to 90 ps at FF.

Repair by corner. OpenSTA's ``set_input_delay`` takes no corner, so one session that loads the slow
and fast libraries with one set of constraints judges both corners against one figure. From the tree
on, each stage of the grade tile reads the slow libraries alone and then makes a mode of the
constraints for each corner, with a scene of that corner's libraries (``flow/nfp_tile_1100/
corner_modes.tcl``): SS, TT and FF, so the typical corner joins the flow. Repair at the tree and on
the global routes then judges each corner against its own minimums. The stage that follows starts
from a constraints file that only sources the level's constraints, since the file that a stage
writes names the reference register of one mode. The final stage writes each mode's constraints
beside its own (``6_final_SS.sdc`` and so on), which the flat check reads.

The reference register. Sign-off reads each corner in a session of its own, where the constraints
helper picks the register nearest that corner's mean clock arrival. With three corners in one
session it would rank the registers over all three, so the flow picks the register for each corner
alone, by the helper's rule, and hands it to the constraints. The helper's two forms (in the layout
tool and in sign-off's timer) measure the arrivals differently, and the flow picks before
extraction, so the pins differ: in run r21 the two picks' arrivals were 1.1 ps apart at SS, 1.3 ps
at TT and 0.8 ps at FF.

Hold margin. The tile's hold repair pads ends that already meet the hold margin, to keep slack in
hand. On the first trial's global routes that put 258 hold buffers on the ends of 9 that missed, 37
of them on input bits with 8 ps or more at every corner (run r21). The grade tile's repairs pad only
the ends that miss the margin, and the margin is 8 ps: the 1.0 GHz grade's 6 ps plus the 2 ps by
which the extracted layout read below the global routes' estimate in the trial with that repair.

Result (run r21, trials judged at global route and on the routed tile, repeated by the release
build of run r22): no hold buffer on any
functional input bit; the 48 buffers on inputs that remain sit on the 16 ``scan_in`` bits, which
the shift mode's budget of 0 ps calls for. Hold buffers in the tile fell from 736 to 402, of which
395 are on scan paths between leaves of the tree. Those are called for by the 5% derates on the
leaves' own branches at SS and by the hold margin, not by the budgets.

At the top, ``m_axis_tready`` into the drain's gated captures was padded by the repair at the tree
on estimated clock wires: 160 hold cells on its 137 hold paths in release 1.3.1, with 20.7 ps of them
on the worst path at SS where the extracted path needed none there. The grade top's tree stage now
leaves that input's hold to the repair on the global routes, by an exception that only its tree
stage reads (``constraints/nfp_top_1100/flow.sdc``); the global routes start from constraints
without it. Two more changes came with the top built on the new tile: its global routing keeps 22%
of the M4 and M6 tracks for the detailed router in place of 25%, since the first trials left four
edges one track over the reserve with tracks free; and after the repairs on the global routes every
input port that meets logic gets its buffer back (two ports, ``s_axis_tdata[114]`` and ``[115]``, in
the trials), since the setup repairs had taken those buffers out.

The top's flow does not see the tile's budgets, only the hold arcs of its timing view, so a new top
layout can deliver a class under its minimum where the flat hold is still met. In run r23 the hub
delivered ``g_tile[2]``'s ``drain_addr[2]`` at 49.4 ps against 53 ps at FF and 68.0 ps against 72 ps
at TT, with flat hold +19.7 ps on that end, and no other tile input within 4 ps of its minimum. A
metal-only ECO on the grade top's routed database moves that pin to a branch of its own behind hub
0's spare buffer (Metal-only ECOs), and the flat check then holds every class to its minimum again.

Carried changes
~~~~~~~~~~~~~~~

The grade also takes the changes that release 1.2 left to the next base (run r17):

* The tree builder's double-spacing rule on the tree's root nets is left off at both levels. The rule
  guards the root nets against crosstalk, which sign-off does not analyse. With it, the top's global
  route overflowed on M6 where the M5-to-M8 stacks land, and the tile's ended one M4 track over.
* The top grid's own M5-to-M8 stacks take two cut rows, not four, so their M6 landing is 0.17 um
  tall and leaves most of the M6 tracks of a global-route cell free. The tiles' and SRAMs' stacks
  keep four rows.
* ``rst_core_n`` into the tile took ``clk_en``'s minimum of 24 ps in release 1.3. Both leave the
  hub from a register on an ungated leaf through one inverter, and the 30 ps taken from run r10
  depended on that build's lead of the hub leaf over the tile's reference register. Release 1.4
  gives every class a minimum of each corner (Tile hold recovery).
* At 909 ps the two clocks share no period, so the flow's constraints leave out the setup of
  ``scan_en``, which would see 1 ps between the nearest edges of ``clk_core`` and ``clk_reg``.
  Sign-off's shift mode times it at the 10 ns clocks with the enable free (Resets and modes). The
  crossings' bounds of one ``clk_core`` period become 909 ps.

``clk_en`` at 909 ps
~~~~~~~~~~~~~~~~~~~~

The tile side of ``clk_en`` must fit the root gate's setup (45 ps at SS), the tile's insertion delay
(227 ps in the grade) and about 20 ps from the pin to the gate into the period less the setup
uncertainty. That leaves 909 - 30 - 227 - 45 - 20 = 587 ps for the hub, which needs about 174 ps.
The budget stays at 400 ps, which leaves about 226 ps of slack on the hub's side and 187 ps on the
tile's.

Building the grades
~~~~~~~~~~~~~~~~~~~

``make signoff`` builds both grades and signs off all four levels. The 1.0 GHz tile's RTL and stages
are as release 1.2 has them, so ``make`` builds it to the same bytes.
``runs/grade_1000_reference.sha256`` holds the sums of a clean build of release 1.2's tile GDS and
views, and ``make check-reference`` compares the build with them. Each grade level
``LEVEL_1100`` builds stage by stage into ``build/LEVEL_1100`` from ``flow/LEVEL_1100/config.mk``,
which includes the 1.0 GHz level's configuration and then changes what the grade changes, and from
``constraints/LEVEL_1100``. The grade's top takes the grade's tile views and GDS.
