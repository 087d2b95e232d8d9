r02: first placement of both levels
===================================

Both levels went through floorplan, scan swap, power grid, bit-slice placement, global placement
with scan stitching and detailed placement at SS with 5% OCV and the specification's
uncertainties. Stage times were seconds: the tile took about 5 s to synthesize and 10 s to place.

========= ======================= =============================== =================================
Level     Outline                 Cells after placement           Worst slack after detailed place
========= ======================= =============================== =================================
nfp_tile  58.752 x 116.640 um     25,608, 60.6% of the rows       +20.2 ps
nfp_top   615.600 x 308.880 um    27,719 and 16 tiles, 4 SRAMs    -28.1 ps (TNS -28.1 ps)
========= ======================= =============================== =================================

The tile's worst path runs from ``u_pair.slot_q`` to the mass product ``u_mass.u_a.product``
through 27 cells, with slack to spare, so no stage was split. The top's only failing path is the
scan enable tree to the far east tile (``scan_en`` to ``g_tile[15].u_tile/scan_en``, 12 cells).
The flow's constraints leave ``scan_en`` free and time it at the functional period so that shift
paths get hold repair; the sign-off modes hold it at 0 in func and time it at 100 MHz in shift, so
this path is not a sign-off path. The next paths (``m_axis_tready`` to the drain credits, +4.8 ps,
and ``rst_core_n`` to the drain's valid register, +9.1 ps) meet.

The top's floorplan gives channels of 11.664 um between tiles (12 um snapped to the 0.432 um track
pitch), end zones of 31.968 um and a spine of 71.28 um; the die follows from the tile's size and
the 2:1 outline. The floorplan check (``checks/floorplan.tcl``) passed on the placed tile:

.. code-block:: text

   PASS aspect: width over height 0.504 (target 0.5)
   PASS utilization: 60.6% of 6479 um2 (target 60%, placed cells may add up to 6 points)
   PASS pin_sides: 251 signal pins, 0 off their side
   PASS scan_chains: 16 of 16 chains traced, longest 254 flops, 4064 flops, 0 on no chain, 0 on two
   PASS bit_slices: 1472 of 1472 registers within 2 um of their site (100.0%, limit 95%)

The same check failed, as it should, on a copy of the DEF with one pin moved to the north edge and
a copy of the settings with ``MAX_ROUTING_LAYER = M6`` (``pin_sides`` and ``routing_layers``).
