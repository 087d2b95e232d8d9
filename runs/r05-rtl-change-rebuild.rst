r05: both levels after the reader fixes
=======================================

After the kernel ROM and packed register files (r03) both levels were rebuilt from synthesis to
GDS, each in about a minute and a half.

========= ======== ============ ============== ============ ========= ============
Level     Cells    Utilization  Setup at SS    Hold at FF   Overflow  Router DRC
========= ======== ============ ============== ============ ========= ============
nfp_tile  28,276   65.1%        +21.8 ps       +5.2 ps      261       0
nfp_top   47,049   \-           +10.1 ps       +10.0 ps     0         0
========= ======== ============ ============== ============ ========= ============

At the top, setup after the tree was -103.8 ps, all on ``scan_en`` to the tiles' ``scan_en`` pins,
a path that only the flow's constraints time at 1 GHz. Global routing repair buffered 5,990 nets
with 6,353 buffers, mostly the spine's long bus and drain wires, and hold repair added 3,965 more,
so the top's placed count is about twice its synthesized count. The tile's SLVT share was 3.8%.
