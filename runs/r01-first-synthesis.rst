r01: first synthesis and the sizing parameter
=========== =========== =========== =====================================
``I_SLOTS`` Tile cells  Tile flops  Note
=========== =========== =========== =====================================
1           22,738      3,463
2           24,670      4,064       planned value, kept
3           25,946      4,689
=========== =========== =========== =====================================

The requirements count about 28,000 placed cells a tile. With two slots the tile had 28,276 cells
once placed, clock tree, hold buffers and routing repair included (run r03), which is nearest
that figure, and two slots also give the planned pair rate without a shared SRAM, so ``I_SLOTS``
stays at 2.

The first register count was above the plan's estimate of about 3,600 tile flops, and an earlier
state of the tile reached 5,016. With chains of at most 300 flops, the tile's 14 chains (4,200 flops)
were too few, so the tile got 16 chains (4,800) and the top 44 chains for ``clk_core`` and 2 for
``clk_reg``, before any layout was made. The scan ports of both levels follow from these counts.

What was not run: the top at one and three slots (its RTL at three slots was not complete at the
time of this record).
