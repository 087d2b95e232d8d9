r11: clean sign-off of both levels and release 1.0
==================================================

Run r10's top delivered ``rst_core_n`` to the tiles at 36.0 ps at FF, under the tile's minimum
input delay of 40 ps, which had been taken from the top of run r09. The minimum was taken again
from run r10, 36.0 less the margin of 6 ps, so 30 ps (commit a4a91bd: the tile's three SDC files
and its sign-off port entry). Nothing else changed in the design or the flow.

A fresh clone of commit a4a91bd, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_ARGS=--record`` (8 threads a run): synthesis to GDS of both levels, the tile's sign-off
beside the top's layout, the top's sign-off and the project's own checks, 59 minutes in all. The
recorded figures and the pictures of this build were committed as 4f67cfc, which changes no input
of the flow. On that commit and the same build, ``signoff run signoff/LEVEL.toml --release -j 8``
ran at each level, one after the other, each into a folder of its own.

.. code-block:: text

   whole runs (make signoff, --record):
   SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record
   SIGNOFF OPEN nfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen,
     antenna, rebuilt, faults, record
   own checks: exit 0 (scan shift, four-state reset, flat timing, SLVT, idle power, skew,
     floorplan and bit slices)

   release runs (--release):
   SIGNOFF PASS nfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults  (record: 24 of 24 figures compared)
   SIGNOFF FAIL nfp_top (not signed off): 29 passed; failed: mutants; not applicable: frozen,
     antenna, rebuilt, faults  (record: 25 of 25 figures compared; drc passed, 3 of 3 items)

The aggregate of ``make signoff`` failed, as it must, on the top's SIGNOFF OPEN (exit 2).

Release 1.0
-----------

Release 1.0 is commit 4f67cfc and the build above. ``nfp_tile`` is signed off at release. The macro
is not signed off: the top's release run gave SIGNOFF FAIL, because its mutant score (25 of 30 caught,
limit 26) stays open after the three attempts of run r08 (``signoff/pending``). ``make handoff``
on the same build wrote the views of ``doc/integration.rst``.

Figures
-------

Sign-off's own figures (``runs/signoff.csv`` and the runs' reports), beside r10:

============================== ================ ================ ================ ================
Figure                         tile r10         tile r11         top r10          top r11
============================== ================ ================ ================ ================
Setup slack at SS              +30.4 ps         +33.0 ps         +24.3 ps         +13.0 ps
Hold slack at FF               +7.6 ps          +7.6 ps          +9.3 ps          +9.5 ps
Mean clock arrival (SS)        \-               236.3 ps         \-               474.5 ps
Port-register skew (SS)        10.3 ps          10.3 ps          15.5 ps          19.5 ps
Clock slew at TT               41.1 ps          40.2 ps          39.5 ps          33.3 ps
Power (workload, TT)           7.06 mW          7.06 mW          139.4 mW         139.5 mW
Static IR drop (worst rail)    0.15%            0.17% (VSS)      0.90%            0.90% (VSS)
Placed cells                   27,907           27,900           40,880           40,487
Synthesized cells              24,670           24,670           22,034           22,051
Cell area                      4,171.9 um2      4,171.7 um2      6,479.5 um2      6,452.3 um2
DRC beyond stock rules         0                0                0                0
Mutants caught                 29 of 30         29 of 30         25 of 30         25 of 30
============================== ================ ================ ================ ================

The top's worst setup path now runs from the input ``m_axis_tready`` to ``u_drain.buffer_count``,
inside its port budget; the tile's from ``u_kernel.y_p_q`` to the kernel's product register. The
top's synthesis changed with the tile's timing view (22,051 cells from 22,034), and its layout with
it. The top's drop is 0.75% on VDD (at tile 8) and 0.90% on VSS (at tile 5), as in r10. The flow's
first global route of the tile ends with no overflow; the top's ends with 17 tracks over (3 at most
on one edge, horizontal), 8 edges left after repair, which detailed routing cleared (0 violations).

The own checks on the same views:

============================================ ==================================================
Check                                        Figure
============================================ ==================================================
Scan shift                                   302 of 302 chains, longest 254 flops
Four-state reset                             no unknown at any watched output
Flat timing, FF                              hold +7.2 ps (both modes); boundary hold +18.0 ps
                                             (``jb_``), +15.7 (``cand_``), +23.8 (``drain_``)
Delivered input minimums at FF               ``jb_`` 39.8, ``drain_addr`` 38.0, ``rst_core_n``
                                             40.2, ``clk_en`` 32.9 ps (budgets 34, 35, 30, 31)
Tile input buffers                           193 on 141 of 143 bits; 779 hold buffers in the
                                             tile in all
SLVT share                                   tile 3.3%, top 0.0% (routed)
Idle power at TT                             3.15 of 190.63 mW, 1.65%
Port registers against the mean arrival      tile 9.5 ps, top 19.5 ps (``clk_core``), 7.2 ps
                                             (``clk_reg``), SS
Tile utilization, bit slices                 64.4% routed; 1,472 of 1,472 within 2 um
============================================ ==================================================

Every input group now arrives above its minimum at FF. The top's 40,487 placed cells against
22,051 synthesized: 7,252 hold buffers, 6,051 repair buffers for slew and load, 3,447
timing-repair buffers, 794 port buffers, 826 tree buffers and SRAM clock taps, 28 remapped cells
and 13 length repeaters (counted by instance name in the flow's final netlist, 40,507 with the
sixteen tiles and four SRAMs).

Open after release 1.0
----------------------

* The top's mutant score, 25 of 30 against 26: survivors 6, 7, 8, 10 and 21, as in r08
  (``signoff/pending``). The macro is not signed off.
* The tile's 193 buffers on 141 input bits, most on ``jb_data`` into registers late on its tree.
* Why each supply's worst drop at the top sits in one row of tiles.
* The spine's designed clock trunk, set aside for the tree builder's tree (run r04).
* No ECO stage was needed; none was run.
