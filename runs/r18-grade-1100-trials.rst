r18: the 1.1 GHz grade, from the first placement to sign-off's timing
======================================================================

The grade (levels ``nfp_tile_1100`` and ``nfp_top_1100``, ``clk_core`` at 909 ps) was built from
revision 2 in build folders of its own, beside an unchanged build of the 1.0 GHz grade whose views
matched ``runs/grade_1000_reference.sha256``. Every layout ran at 8 threads, the partial sign-off
runs at 4 and 6. The figures of this record are the flow's own reports and sign-off's partial runs
(``--only``), each into its own folder. The whole runs are in run r19.

First placement
---------------

Synthesized at 909 ps, the tile met its clock by synthesis's own estimate with 13.5% SLVT cells (9.1%
at 1.0 GHz) and 1.8% more cell area. Placed with the 1.0 GHz grade's layout settings, it came out with
setup to spare at SS in every class. The top missed on ``m_axis_tready``, in the hub FIFOs, and on
paths from the compute reset and its port into ``u_status`` and ``u_drain``. The repair after the
tree mends such misses at both grades: the 1.0 GHz top misses by 351 ps at placement (``scan_en``
into a tile) and signs off at +45 ps. The tables come from ``make timing-classes``
(``checks/timing_classes.tcl``) on the placed databases that r19 rebuilt. They use the flow's constraints, ideal clocks,
scan flops, clock gates, 5% derates and 30 ps of setup uncertainty at SS. Up to the tree, the
grade's constraints give ``m_axis_tready`` 590 ps in place of 500 (below).

Tile, worst setup slack by class (ps):

========================== ========= =========== ===========================================================
Class                      1.0 GHz   1.1 GHz     1.1 GHz worst path
========================== ========= =========== ===========================================================
internal ``u_mass``        -0.6      +20.4       ``u_pair.slot_q[7]`` to ``u_mass.u_a.product[12]``
internal ``u_difference``  +16.7     +14.1       ``u_control.pair_comp[1]`` to ``u_difference.difference_q[5]``
internal ``u_sum``         +9.5      +17.4       ``u_product.u_cross.product[22]`` to ``u_sum.u_dd_partial.aligned_q[0]``
internal ``u_force``       +13.1     +18.6       ``u_force.u_k.aligned_q[3]`` to ``u_force.u_k.sum[11]``
internal ``u_kernel``      +3.2      +19.7       ``u_kernel.w_offset_q[3]`` to ``u_kernel.y_w_q[11]``
internal ``u_product``     +23.7     +28.0       ``u_difference.u_convert.result[8]`` to ``u_product.u_square.product[9]``
internal ``u_accumulator`` +50.1     +38.7       ``u_force.u_k.sum[12]`` to ``u_accumulator.jerk_q[63]``
inputs ``jb_``             +694.3    +579.2      ``jb_data[108]`` to ``u_control.beat_data[108]``
input ``clk_en``           +482.9    +391.9      to the root gate's enable
outputs ``cand_``          +565.9    +430.7      ``u_neighbor.cand_valid``
outputs ``drain_data``     +580.6    +493.9      ``u_accumulator.drain_data[61]``
========================== ========= =========== ===========================================================

Top, worst setup slack by class (ps):

=============================== ========= =========== ===========================================
Class                           1.0 GHz   1.1 GHz     1.1 GHz worst path
=============================== ========= =========== ===========================================
in ``m_axis_tready``            +9.9      -53.0       to ``u_drain.credits[2]`` (590 ps budget)
in ``s_axis_*``                 +101.4    +40.5       ``s_axis_tvalid`` to ``u_ingress.s_axis_tready``
out ``m_axis_*``                +107.8    +209.5      from ``u_drain.m_axis_tvalid``
hub FIFOs (worst hub)           -41.5     -47.4       ``u_list`` lane to ``g_fifo[2].not_empty``
``u_drain`` internal            +77.1     -113.8      ``u_ingress.loaded_count[0]`` to ``u_drain.tile[0]``
``u_status`` internal           -2.2      -186.5      from ``u_core_reset.reset_n_out``
to tile ``jb_``                 +421.9    +350.7      ``g_hub[2].u_hub.bus_data_out[89]``
to tile ``clk_en``              +474.5    +392.8      ``g_hub[2].u_hub.tile_clk_en[3]``
to tile ``rst_core_n``          +713.1    +497.3      ``g_hub[1].u_hub.tile_reset_n[3]``
from tile ``cand_``             +284.9    +249.7      ``g_tile[6].u_tile/cand_valid``
=============================== ========= =========== ===========================================

The tile's worst path of the 1.0 GHz grade, ``u_pair.slot_q`` into the mass multiplier, went from
-0.6 to +20.4 ps at placement, by synthesis alone. No useful skew and no layout Vt swap was needed.

Trials
------

The tile closed in its first build. Two things were changed after it. Its pins are copied from the
1.0 GHz tile's DEF and fixed, because the pin script placed 192 of them elsewhere for the new
netlist. The tree's rule comes off, because with it the global route ended one M4 track over at
(18.2, 104.9) um.

================================ ========== ========== ========== ========== ========== ==========
Tile build                       placed     util.      GR         flow       flow       sign-off
                                 setup      placed     overflow   setup      hold       setup, hold
================================ ========== ========== ========== ========== ========== ==========
first, pins by the pin script    +20.7      61.9%      1          +28.3      +8.6       \-
pins from the 1.0 GHz DEF        +14.1      61.7%      1          +20.3      +7.9       +25.9, +7.9
no tree rule (carried)           +14.1      61.7%      0          +19.7      +8.2       +25.9, +7.9
================================ ========== ========== ========== ========== ========== ==========

The routed utilization was 65.9%, 65.2% and 65.1%. The floorplan check's bound is 66%.

The top needed four builds. Each fix came from the worst paths of the one before:

1. With the 1.0 GHz settings, the tree's rule off and two cut rows, the top's global route had no
   overflow, but the flow reported -981 ps. These were ``scan_en`` paths into ``clk_reg``
   registers, which 909 and 5000 ps leave 1 ps apart at their nearest edges, and ``scan_en`` into
   the tiles. The repair had built chains of twenty inverters on them. The flow's constraints now
   leave ``scan_en``'s setup to shift mode. Sign-off's functional mode holds the enable at 0 by case
   analysis, and its shift mode times it at 10 ns. The real miss was ``m_axis_tready`` into the
   enables of the drain's output gates, -41 ps at global route, because the tree clocked the gates
   80 ps ahead of the mean arrival.
2. One BUFx4f ahead of the three gates' clock pins and SLVT in the top's repair from the tree on
   took the global route to +5.2 ps. The same settings on the rebuilt tile then gave -82 ps at
   global route and -69.4 ps at sign-off, because the placer had moved ``m_axis_tvalid`` to
   x = 293 um, 320 um from its pin. The path from ``m_axis_tready`` then ran west to x = 432 um
   through five repeaters and back east to the gates.
3. The output stage, 393 cells, was fenced into the east end zone. The global route reached
   +13.5 ps and sign-off +1.2 ps setup and +4.8 ps hold. The worst paths ran from
   ``m_axis_tready`` into ``buffer_count`` and ``m_axis_tvalid`` on the drain's gated clock, with
   two HB1xp67 hold cells on them.
4. Until the tree stands, ``m_axis_tready`` gets a budget of 590 ps in place of 500. That is the
   500 ps of the requirements plus the 90 ps by which the tree clocks those captures early at SS
   with the derates, so synthesis restructures the cone. Global route reached +23.2 ps, the flow's
   final report +28.9 ps setup and +8.7 ps hold, and sign-off +25.9 ps and +9.4 ps.

=============================================== ========== ========== ========== ==============
Top build                                       GR setup   GR over-   flow final sign-off
                                                (flow)     flow       setup      setup, hold
=============================================== ========== ========== ========== ==============
1.0 GHz settings, carried changes               -981.3     0          \-         \-
\+ gate buffer, SLVT repair, scan_en setup off  +5.4       0          \-         \-
same, on the tile without the tree rule         -82.3      0          -65.0      -69.4, \-
\+ output stage fenced                          +13.5      0          -5.0       +1.2, +4.8
\+ m_axis_tready at 590 ps before the tree      +23.2      0          +28.9      +25.9, +9.4
=============================================== ========== ========== ========== ==============

Excerpt of the last partial sign-off run of the top (``slack``, ``electrical``, ``clocks``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   func/SS setup  +0.0259 ns  m_axis_tready to u_drain.g_buffer[0] entries
   func/FF hold   +0.0094 ns

Tile input hold buffers
-----------------------

The routed grade tile had 185 hold buffers on 138 of its 143 input bits, past the port buffers.
Measured one corner a session on the routed tile, the ``jb_data`` capture registers sit at the mean
arrival (FF +1.9 ps, SS -0.1 ps on average), next to their pins. The input minimums are FF figures,
held at every corner by one SDC. At SS the derates put the capture's late edge 20.8 ps after the
mean and the reference's early edge 23.9 ps before it, so a bit needs 60.4 ps with the uncertainty
and the hold time, and gets 58.4 ps without a buffer. At FF it needs 37.6 ps and gets 46.7 ps. The
repair after the tree, which sees both corners, gave each bit a buffer, and the repair after global
routing added more.

A trial script clocked the 125 registers that an input reaches through buffers alone one tree level
early, on copies of their leaves driven from one level up. Inputs that then met the hold margin at
both corners were kept from later repair. Three versions were tried on the tile alone. The third
one, on the tile of the release build:

============================================= ============== ==============
Tile                                          release build  with the trial
============================================= ============== ==============
input hold buffers (bits)                     185 (138)      50 (22)
hold buffers in all                           736            661
utilization                                   65.1%          65.0%
flow setup at SS, hold at FF                  +19.7, +8.2    +17.3, +8.1
sign-off setup at SS, hold at SS and FF       +24.5, +16.4,  +21.8, +12.7,
                                              +8.2           +7.5
port registers' spread from the mean          7.6 ps         19.2 ps
============================================= ============== ==============

The top rebuilt on that tile came out of placement differently, and its ``m_axis_tready`` paths
kept less: the flow's final setup was +4.7 ps, sign-off's +11.6 ps setup and +7.0 ps hold, and flat
timing +17.3 ps setup and 0.0 ps hold at SS, against +28.9, +25.9, +9.4 and the flat figures of run
r19 without it. In that build the ``m_axis_tready`` paths into ``buffer_count`` carried 82 ps of hold
cells at SS, put in at the tree on estimated clock wires, where the routed tree needs about 10 ps
(a session with both corners on the final database). Two more builds tried to win that back:

* The budget of 630 ps before the tree in place of 590: global route +17.7 ps, final +3.4 ps, with a
  HB3xp67 on the worst path again.
* Hold cells in ``m_axis_tready``'s cone taken out after the repair at the tree (10 cells): final
  +15.1 ps. The repair after global routing put two of them back, and sign-off's electrical check
  then found ``s_axis_tdata[115]`` without a port buffer, for a reason we did not trace.

The release build (run r19) therefore keeps the tile without the trial, and the grade's tile keeps
its input hold buffers. Each top build moves ``m_axis_tready``'s worst path by about 25 ps, since the
drain's gated captures see the whole derate spread of the die's longest clock paths against the
reference. The builds repeat exactly, so the release build's figures are those of the build that
it repeats.

Drain branch
------------

``make drain-branch`` (``checks/drain_branch.tcl``) measures the 76 registers behind the drain's
gate against the mean register arrival, on the routed top of the release build (run r19) with the
flow's SPEF, one corner a session:

=========================== ============= ============= ============= =============
Registers behind the gate   SS, derates   SS, none      FF, derates   FF, none
=========================== ============= ============= ============= =============
arrival less the mean       -8.8          -8.7          -1.2          -1.2
(mean, min)                 (-25.0)       (-24.8)       (-16.7)       (-16.6)
early arrival less the      -85.5         -33.9         -45.6         -12.8
late reference (mean)
=========================== ============= ============= ============= =============

The branch stands within 9 ps of the mean on average at both corners, so the drain's own gate is
left as the tree builder placed it. What sign-off's port paths see is the second row: the derates
over about 500 ps of tree, with no common path to credit against a port's reference, which is why
the 1.1 GHz grade needs the output-stage changes of the trials above. The output gates' registers,
behind the buffers of step 2, are 8 to 12 ps after the mean at SS and 4 to 6 ps at FF without
derates (own measurement on the same database).

Not done or unchecked
---------------------

Useful skew and layout Vt swaps in the tile were not tried, since the tile closed without them.
Every figure here is from the flow, from a partial sign-off run or from the own flat-timing check.
drc, lvs, ir, power and the rest are in run r19. The trials' builds are not kept.
