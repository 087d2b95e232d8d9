r21: the 1.1 GHz grade's hold recovery, trials
==============================================

The trials changed only the grade's files (``flow/*_1100``, ``constraints/*_1100``,
``signoff/nfp_tile_1100.toml``, ``tools/grade.mk``, the grade's rules in the Makefile). Each ran in a
copy of the repository with a build folder of its own, from the 1.0 GHz levels of release 1.3.1's
build (run r20), whose stamps kept them as they were. Every layout ran at 8 threads, as the release
build does; sign-off's partial runs (``--only slack,electrical,sdc,clocks``) ran at 4. Figures are
the flow's reports and those partial runs, unless a line names the own checks. The release build
that carries the result is run r22.

Budgets by corner
-----------------

The minimums come from flat timing of release 1.3.1's grade (run r20): the SS and FF figures of its
own check, and a TT session of the same check run by hand on r20's views. Each is that corner's
earliest delivery less 12 ps (SS), 9 ps (TT) or 6 ps (FF).

============== =============== =============== =============== ===================
Class          SS              TT              FF              r20's one minimum
============== =============== =============== =============== ===================
``jb_``        99.3, min 87    67.1, min 58    47.6, min 41    34
``drain_addr`` 112.3, min 100  81.6, min 72    59.9, min 53    35
``rst_core_n`` 99.1, min 87    69.7, min 60    51.2, min 45    24
``clk_en``     97.7, min 85    64.8, min 55    44.4, min 38    24
============== =============== =============== =============== ===================

Tile trials
-----------

===== ====================================== ========== ================ ========= ======== ========================
Trial Change                                 Hold cells Input buffers    Cells     Util.    Flow setup SS, hold FF
===== ====================================== ========== ================ ========= ======== ========================
r20   release 1.3.1                          736        185 on 138 bits  28,392    65.1%    +19.7, +8.2 ps
a     modes by corner, minimums less 25%     661        105 on 75 bits   28,302    65.1%    +17.5, +8.5 ps
b     minimums less 12, 9 and 6 ps           631        84 on 53 bits    28,272    65.1%    +18.5, +8.6 ps
c     repair of missing ends only, 6 ps      329        46 on 16 bits    27,970    64.7%    +19.7, +4.0 ps
d     the same at 8 ps                       402        48 on 16 bits    28,043    64.7%    +19.1, +7.4 ps
f     d, M4 keeps 22% on the global routes   402        48 on 16 bits    28,043    64.7%    +19.1, +7.2 ps
===== ====================================== ========== ================ ========= ======== ========================

Input buffers are those that ``checks/hold_buffers.py`` counts between a port and its first cell,
past the port buffer; utilization is the flow's.

* Trial a: the modes worked as planned (on r20's routed tile the three scenes gave setup +24.0 ps
  at SS against sign-off's +24.5 ps), and no input got a hold cell at the tree. The repair on the global routes then put
  59 on inputs. Each of them had 20 ps or more at FF on the routed tile; without the cell, about
  8 ps against the 6 ps margin.
* Trial b: the same 37 times. The repair on the global routes found 9 ends under the margin and put
  258 hold cells in: it pads ends that meet the margin too, to keep slack in hand, unless told to
  pad only the ends that miss.
* Trial c: with that, no functional input bit has a hold cell; 46 buffers sit on the 16 ``scan_in``
  bits, which the shift mode's budget of 0 ps calls for. Hold at FF ended at 4.0 ps on scan paths
  (``u_force.u_f.low_sticky`` to ``u_mass.u_a.product[18]``), the global routes' 6.0 ps less 2 ps
  after extraction.
* Trial d: an 8 ps margin. Sign-off's partial run: setup +22.9 ps, hold +6.7 ps, slack,
  electrical, sdc and clocks passed. Global route left one M4 edge one track over the reserve, with
  tracks free.
* Trial f: 22% on M4 cleared that edge, but the tile's views changed with it, and the top built on
  them missed (below).

Reference registers of trial d's tile: the flow picked ``u_sum.u_r2.sum[0]``, ``u_control.beat_data[10]``
and ``spare_mass_flop_0`` at SS, TT and FF; sign-off picked ``u_control.beat_data[4]``,
``u_operand_file.dxf_q[227]`` and ``u_accumulator.drain_data[13]``. On the routed tile the two
picks' arrivals differ by 1.07, 1.34 and 0.81 ps (all within 1.4 ps of the corner's mean).

Top trials
----------

===== ============================================== ============ ========== ========================================
Trial Tile and change                                GRT overflow Cells      Flow setup SS, hold FF; worst setup path
===== ============================================== ============ ========== ========================================
r20   release 1.3.1                                  0            30,916     +28.9, +8.7; ``m_axis_tready``
d     tile d; ``m_axis_tready`` hold left to the     4            30,764     +27.7, +8.1; ``m_axis_tready`` into a
      global routes                                                          gate enable
e     tile d; every top repair pads missing ends     2            29,242     +13.1, +8.1; ``m_axis_tready`` to
      only, 8 ps                                                             ``buffer_count[1]``
f     tile f; M4 and M6 keep 22%                     0            30,569     -49.2; ``rst_core_n`` to
                                                                             ``m_axis_tvalid``
g     f, ports' buffers held from the repairs        0            31,160     -87.9; the same
h     g, ``rst_core_n`` at 590 ps before the tree    \-           32,028     -158.3; ``m_axis_tready`` to
                                                                             ``credits[2]``
i     tile d; M4 and M6 at 22%, ports held           0            30,064     +10.8; ``m_axis_tready`` to
                                                                             ``credits[2]``
k     tile d; M4 and M6 at 22%                       0            30,710     +19.5, +8.1; ``m_axis_tready``
m     k, input buffers put back after the global     0            30,684     +19.7, +8.3; ``m_axis_tready`` to
      routes' repairs                                                        ``buffer_count[1]``
===== ============================================== ============ ========== ========================================

* Trial d: sign-off's electrical check failed: ``s_axis_tdata[114]`` and ``[115]`` met an OR3 with
  no buffer. The setup repair at the tree had taken out both ports' buffers, hold cells took their
  place, and the setup repair on the global routes tied the OR3 straight to the ports (run r18 had
  met the same at ``[115]``).
* Trial e, with every repair of the top padding only missing ends: 2,908 hold cells in the top in
  place of 4,433, but ``m_axis_tready`` lost 15 ps of setup. Not carried.
* Trials f to h: on trial f's tile the top's synthesis and placement came out otherwise, and
  ``u_drain.m_axis_tvalid``, whose synchronous reset comes straight from ``rst_core_n`` on the
  die's west edge, 584 um away, was placed at y = 215.7 um, 64 um north of the port's row (r20 and
  trial d: y = 151.7 and 154.2 um). Giving ``rst_core_n`` the pre-tree 590 ps of ``m_axis_tready``
  moved the miss to ``m_axis_tready`` into ``credits[2]``. The release keeps trial d's tile, whose
  one M4 edge stays over the reserve.
* Trial i: holding the ports' buffers from the repairs cost ``m_axis_tready`` 9 ps against trial
  k (``input139`` stayed a BUFx2 LVT).
* Trial k: the top's overflow cleared; the electrical fault as in trial d.
* Trial m: the two ports' buffers put back after the repairs on the global routes (a port that
  drives a buffer, an inverter or a tile's pin needs none). Sign-off's partial run: slack and
  electrical passed. Own checks: ``check-flat-1100`` and ``check-flat-planted-1100`` passed.

Hold cells on ``m_axis_tready`` (``make tready-padding-nfp_top_1100``)
----------------------------------------------------------------------

============================= ==================== ====================
Figure                        r20                  trial m
============================= ==================== ====================
hold cells on its 137 paths   160                  14
worst hold at SS              +54.7 ps, 20.7 ps    +25.7 ps, 0.0 ps
(slack, of it hold cells)     of cells             of cells
worst hold at FF              +27.4 ps, 39.4 ps    +13.3 ps, 10.4 ps
worst setup at SS             +23.7 ps             +20.3 ps
============================= ==================== ====================

Flat timing of trial m (own check) against r20: setup at SS +19.1 ps (+19.7); hold at SS +10.0 ps
(+26.8), at TT +11.7 ps (+14.0), at FF +7.4 ps (+8.2). The SS hold falls by 16.8 ps on
``m_axis_tready`` into ``u_drain.g_buffer[0].entry_q[120]``: that is the padding taken off at SS,
where the path now has no hold cell.
