r10: whole sign-off of both levels from a clean checkout, after the closure changes
===================================================================================

A fresh clone of commit d3a2c4e, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_ARGS=--record`` (8 threads a run): synthesis to GDS of both levels in about four minutes,
then the tile's sign-off beside the top's layout, the top's sign-off and the project's own checks,
70 minutes in all. The first attempt of the same command stopped in the tile's floorplan, because
make -j ran the stock flow's steps of a stage in parallel; the flow's make include now runs them
one at a time (commit 4ff5df1), and the run was started again from an empty folder.

.. code-block:: text

   SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record
   SIGNOFF OPEN nfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen,
     antenna, rebuilt, faults, record
   own checks: exit 0 (scan shift, four-state reset, flat timing, SLVT, idle power, skew,
     floorplan and bit slices)

The aggregate of ``make signoff`` then printed PASS for both levels, since the command exits 0 on
OPEN. It now reads each level's verdict line and fails on anything but SIGNOFF PASS; on this build it
gives ``FAIL nfp_top (exit 0): SIGNOFF OPEN nfp_top ...``.

Figures
-------

Sign-off's own figures (``runs/signoff.csv`` and the runs' reports), beside r07:

============================== ================ ================ ================ ================
Figure                         tile r07         tile r10         top r07          top r10
============================== ================ ================ ================ ================
Setup slack at SS              +32.7 ps         +30.4 ps         +26.4 ps         +24.3 ps
Hold slack at FF               +6.1 ps          +7.6 ps          +7.8 ps          +9.3 ps
Clock latency, skew            242 ps, 17.0 ps  236 ps, 17.7 ps  513 ps, 34.3 ps  508 ps, 34.6 ps
Port-register skew (SS)        10.4 ps          10.3 ps          20.7 ps          15.5 ps
Clock slew at TT               27.4 ps          41.1 ps          42.2 ps          39.5 ps
Power (workload, TT)           7.04 mW          7.06 mW          139.2 mW         139.4 mW
Static IR drop (worst rail)    0.15%            0.15%            1.49%            0.90%
Placed cells                   28,853           27,907           46,303           40,880
Logic cells, both levels       \-               \-               416,415          416,419
Cell area                      4,236.5 um2      4,171.9 um2      6,856.8 um2      6,479.5 um2
Global-route overflow (flow)   218              0                2                2
DRC beyond stock rules         0                0                0                0
Mutants caught                 \-               29 of 30         24 of 30         25 of 30
============================== ================ ================ ================ ================

Both levels have 16,628 and 44,790 timed endpoints; the top's worst setup path runs from
``rst_core_n`` to ``u_drain.m_axis_tvalid``, the tile's from ``u_pair.slot_q`` to the mass
multiplier. The top's drop is 0.75% on VDD (worst at an upper-row tile) and 0.90% on VSS (worst at a
lower-row tile). With the old mesh of 10.8 um on this same tile, an ir run of sign-off (``--only
levels,power,ir``) gave 1.50% on VDD and 1.45% on VSS, so the denser mesh halved the drop. The
maps are ``runs/nfp_top_ir_vdd.png`` and ``runs/nfp_top_ir_vss.png``, and ``_before`` for the old
mesh, drawn by ``flow/common/ir_map.py`` from the runs' voltage files with red at the 1.5% share.
Why each rail's worst sits in one row of tiles was not found: both rows have 559 cuts from M5 to M6
on VDD under every tile.

The own checks on the same views:

============================================ ==================================================
Check                                        Figure
============================================ ==================================================
Scan shift                                   302 of 302 chains, longest 254 flops
Four-state reset                             no unknown at any watched output
Flat timing, FF                              hold +8.3 ps (shift) and boundary hold +20.0 ps
                                             (``jb_``), +18.4 (``cand_``), +23.5 (``drain_``)
Delivered input minimums at FF               ``jb_`` 42.6, ``drain_addr`` 54.4, ``rst_core_n``
                                             36.0, ``clk_en`` 34.8 ps (budgets 34, 35, 40, 31)
Tile input buffers                           193 on 141 of 143 bits; 786 hold buffers in the
                                             tile in all
SLVT share                                   tile 3.3%, top 0.0% (routed)
Idle power at TT                             3.38 of 190.53 mW, 1.77%
Tile utilization, bit slices                 64.4% routed; 1,472 of 1,472 within 2 um
============================================ ==================================================

``rst_core_n`` arrived at 36.0 ps, under its budget of 40, as the trials of r09 had shown it can;
flat hold held across every boundary.

The top's 40,880 placed cells against 22,034 synthesized: 7,468 hold buffers, 3,454 timing-repair
buffers, 6,266 repair buffers for slew and load, 811 port buffers, 770 tree buffers and SRAM
clock taps, and about 100 ties and remapped cells (counted by instance name in the flow's final
netlist, 40,900 with 20 physical-only cells that sign-off leaves out). The hold buffers fell from 11,754 in the first top
of r09, most of the drop on the shift paths of the hubs.

The pending row for the top's mutants is unchanged in substance: the survivors are those of r08
(6, 7, 8, 10 and 21). The directed runs ``fifo_hold`` and ``sweeps_saturate`` of ``tb/run.sh`` now
exercise the candidate FIFO's hold and the ``SWEEPS`` saturation, but they force and deposit inside
the design, which sign-off's bench may not, so they change no score.
