r03: the tile to GDS and its first whole sign-off
=================================================

The tile's clock tree starts at its root clock gate, placed beside the clock pin, and is built with
BUFx12f, BUFx8 and BUFx4f cells, a skew bound of 25 ps and a slew bound of 60 ps. The constraints
are read again after the tree, before timing repair. Hold is repaired at FF with a 6 ps margin.

Tree: 4,064 sinks, 347 buffers, insertion 249 to 270 ps at SS, 20.8 ps of tree skew, 59.5 ps worst
clock slew at SS. After the tree 1,210 endpoints missed hold (worst -46.9 ps, mostly scan inputs at
FF), and 1,519 hold buffers (2.8% of the area) mended them.

================= ============== ============== =================
Stage             Setup at SS    Hold at FF     Note
================= ============== ============== =================
clock tree        +15.5 ps       >= 6 ps
global route      +12.3 ps
routed, extracted +17.6 ps       +5.6 ps        0 router violations
================= ============== ============== =================

Global routing reported 303 tracks over the adjusted capacity on 260 gcell edges, all horizontal and
all in the gcell columns of the bit-slice flops (128 fixed flops a column block M2 and M4 there).
Detailed routing cleared them in four iterations. A 15% routing reserve in place of the platform's
25% only halved the overflow, so the reserve stayed; the overflow is left open with its cause.

The first whole sign-off of the tile (10 minutes on 8 cores) passed every layout, timing and deck
check: placement, grid, routing, lvs, drc (stock markers only), parasitics, corners, slack (setup
+24.5 ps, hold +5.6 ps), clocks, electrical, sdc, constrained, exceptions, equiv, structure,
crossings and size. It failed bench, gatesim, coverage, mutants, power, ir and rtl:

.. code-block:: text

   bench    0 of 12 runs pass: assertions nfp_regs.sv:210 acknowledge_on_request, nfp_hub.sv:298
            sram_port_free, nfp_list_manager.sv:317 queue_no_overflow
   coverage Verilator compile error in the bench (__Vfork_2__sync not declared)
   rtl      the check's Yosys read of the written RTL stops at nfp_kernel_pkg.sv:22 (syntax error,
            unexpected '['); read_slang leaves $mem_v2 unmapped

Causes and fixes: the request-acknowledge assertion compared the acknowledge with the request of
the same edge, which a four-phase host drops as soon as it sees the acknowledge; it now reads the
request of the cycle before, and every design assertion starts at the first reset, so random
starts no longer trip them. The simulator lost a fork's join when coverage split the bench's long
tasks; the bench now runs its parallel activities as agent processes. The kernel tables moved from
constant arrays in a package to a generated case ROM, and the tile's register files became packed
arrays, so that the sign-off's RTL reader maps them. On the next whole run (r06) ``rtl`` passed.
