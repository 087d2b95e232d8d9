Integration notes
=================

``nfp_top`` is delivered as a hard macro for ASAP7 with sixteen hardened tiles and four SRAMs inside.
It is closed at 1.0 GHz at SS and placed eight times on the chip. This chapter lists what chip
integration receives and what it must provide. The figures here are the specification's targets.
Measured results are recorded with their runs in ``runs/``.

Views
-----

================= ================================================================================
View              Content
================= ================================================================================
GDS               the macro's layout, tiles and SRAMs merged in
LEF               the abstract, with pins, obstructions on M1 to M7 and the power pins
Netlist           Verilog of the routed macro, with the tiles as instances of ``nfp_tile``
Liberty           timing and power at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
SPEF              extracted parasitics of the top and of the tile
SDC               ``constraints/nfp_top/func.sdc`` and ``constraints/nfp_top/shift.sdc``
================= ================================================================================

``make handoff`` writes all of them to ``build/handoff``, with the tile's own views beside the
top's. Each Liberty file is written in a session of its one corner, from the functional
constraints without the inputs' driving cell.

The SRAM model has a typical view only. Paths through the SRAMs are timed with a derate of 10% on
the SRAM's own delays, and their figures are estimates; the top's SS and FF Liberty files carry the
SRAM's typical timing too.

Outline and pins
----------------

The macro is a 2:1 rectangle of 615.6 x 308.88 um, fixed from the routed tile (58.752 x 116.64
um), and the LEF gives it. Signals use M1 to M7 and the power grid uses M8 and M9, so the chip routes
around the macro.

============ ========================================================================================
Edge         Pins
============ ========================================================================================
West         ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``s_axis_``, ``reg_``, half
             of the scan ports
East         ``m_axis_``, the other half of the scan ports
============ ========================================================================================

Clocks and port timing
----------------------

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
gives what each reset clears and the minimum lengths: 24 ``clk_core`` cycles for ``rst_core_n`` and
4 ``clk_reg`` cycles for ``rst_reg_n``. Neither stream accepts or offers a beat while the compute
domain is in reset, and the register port acknowledges nothing while the register domain is in
reset.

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

The macro has one supply, ``VDD`` and ``VSS``, brought out on the M9 straps of its grid. The chip's
grid connects to these straps. The static IR drop inside the macro is held to 2% of the supply from
its M9 pins, 1.5% in the top grid and 0.5% inside each tile. The drop of the chip's own grid down to
the macro comes on top, and the chip's budget must allow for it. Each SRAM is counted at 1.5 mW.

Scan
----

``scan_in`` and ``scan_out`` carry 302 chains of at most 300 flops each, numbered as the Interface
chapter gives: 16 for each tile, 44 for the top's ``clk_core`` flops and 2 for its ``clk_reg`` flops.
In shift mode both clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive. The
tester may take 2,000 ps of the shift cycle on each side of the scan ports. ``scan_en`` must be 0 in
functional mode, where the scan ports keep only a nominal 100 ps outside the macro.

Idle behaviour
--------------

With no records flowing, the macro gates its own clocks. Every tile's root clock gate is off and the
hubs' registers are gated, so only the top's clock trunk, the reset and enable stages, the ingress
and the register block keep switching. The clocks keep running, and the next record is accepted at
once. The specification limits the standard-cell power when idle to 15% of that of the sustained
workload at TT.
