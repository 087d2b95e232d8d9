r04: the top to GDS, and the designed clock trunk
=================================================

The top's first pass used the tree builder for the whole ``clk_core`` tree, with the SRAM clock
pins taken off before the tree and the tiles balanced by the insertion delay of their timing views.
Tile clock pins were reached at 403 to 410 ps at SS and the top's registers at 667 to 693 ps, which
is the tile pins' arrival plus the tiles' own insertion (248 to 279 ps). ``clk_reg`` has 89 sinks
and 4 buffers.

The SRAM clock pins, put straight on the leaf net of the nearest ungated register, were 28 to 52 um
from it and clocked at 750 ps against 670 to 690 ps for the registers. Each SRAM now gets a copy of
that leaf's buffer beside its clock pin, driven from the net above the leaf.

After the tree 3,533 endpoints missed hold (TNS -47.3 ns at FF), nearly all scan inputs in the hubs
and every ``clk_reg`` path, whose hold uncertainty is 150 ps. Repair stopped at the flow's cap of 20%
of the cells with -32.8 ps left; with the cap at 40% it met hold with 7,641 buffers. After routing,
extracted hold was -6.8 ps on a hub scan path, and a routed repair stage took it to +7.5 ps with
setup at +31.1 ps. A partial sign-off (placement, grid, electrical, slack, macros, routing, clocks)
passed.

The designed trunk along the spine (M6 and M7 with a wide rule, six taps for the end zones and
hubs) was tried twice and not adopted:

====== ============================================ ==================== =====================
Trial  Change                                       Hold endpoints after Hold repair
====== ============================================ ==================== =====================
1      trunk and taps, tree below each tap          8,444                stopped at the cap
2      gated nets built first, taps evened out      8,933                stopped at the cap
====== ============================================ ==================== =====================

The taps' mean arrivals were evened out to 753 to 770 ps, but below each tap the registers must wait
for the tiles' insertion delay and each gated net is built apart, so the registers within a tap
spread widely; the mean register latency was 760 ps against 680 ps from the tree builder. The
designed trunk stays open; the tree builder's tree passed every clock check of sign-off.
