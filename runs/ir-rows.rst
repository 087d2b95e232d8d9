IR drop by tile row in run r11
==============================

In the sign-off static IR analysis of run r11's routed top, the worst VDD drop is 5.24 mV (0.75%)
on the tiles above the spine and the worst VSS drop is 6.30 mV (0.90%) on the tiles below it. The
eight tiles of a row agree within 0.015 mV, so this is an effect of the row and not of the column.
We looked for its cause in the layout data of that run with ``flow/common/supply_stacks.py``, which
reads the top's DEF, the tile's abstract LEF and the sign-off voltage and current tables:

.. code-block:: text

   python3 flow/common/supply_stacks.py --def <r11 build>/nfp_top/final/6_final.def \
       --lef <r11 build>/nfp_tile/views/nfp_tile.lef --ir <r11 build>/signoff/nfp_top/ir

How the analysis loads a tile
-----------------------------

The tile enters the top's analysis as its abstract, with 13 M5 straps for each net and no rails.
The analysis gives it its whole power (7.06 mW, 10.08 mA at 0.7 V) at one node for each net, placed
at the centre of the pin's bounding box. That is the tile's centre line, 58.32 um from either edge,
and the node is joined to every strap there. Each strap therefore takes 0.776 mA at a single
point, and most of it leaves through the nearest M5-to-M8 stack. In an upper tile, for example,
0.549 mA of a VDD strap's current goes up to the stack 0.98 um away and 0.229 mA goes down to the
one 4.42 um away. The stacks further along the strap carry little.

What is the same in both rows
-----------------------------

The stack counts do not differ. Every tile has 13 VDD straps under 21 VDD M8 straps (273 stacks)
and 13 VSS straps under 22 VSS M8 straps (286 stacks), all with four cut rows, except 13 VSS
stacks on the outer edge of each upper tile, which have three. The upper row thus has fewer VSS
cuts (1,131 against 1,144), yet the lower row has the larger VSS drop.

The mirrored tile puts the same shapes in the same places. Mirroring about X leaves the strap x
positions alone, and the straps (1.071 to 115.569 um for VDD, 1.057 to 115.583 um for VSS, in a
tile 116.64 um high) are symmetric about the centre line. The VSS strap sits 0.192 um west of its
VDD strap in both rows. The tile's cell rows play no part, because the abstract carries only the
M5 pins and obstructions.

What differs
------------

The M8 pitch of 5.4 um meets the two rows at different phases. The upper centre line lies at
y = 248.40 um, which is 46 pitches, and the lower one at 60.48 um. Both rows sit 2.16 um in from the
die edge, so their centre lines are 187.92 um (34.8 pitches) apart, and the lower row is 1.08 um
off the upper row's phase. An unmirrored copy in the lower row would see the same, so the mirror
is not the cause.

Lower-row tiles get the same 286 VSS stacks as the upper row, but their centre line, where the
analysis injects each tile's 10.08 mA, falls midway between two VSS M8 straps 2.70 um away on each
side, against 1.62 um in the upper row, so the M5 stub from that point to the nearest stack costs
4.04 mV against 3.05 mV. For VDD it is the other way: the nearest upper-row stack is 0.98 um away
(a 2.07 mV stub), while a lower-row VDD M8 strap sits 0.10 um from the line, so the solver merges
the node into that stack and there is no stub.

======= ===== ================ ================== ======== ============== =========
Row     Net   Stacks per tile  Nearest stacks     M5 stub  Worst drop     Mean drop
======= ===== ================ ================== ======== ============== =========
upper   VDD   273              0.98 and 4.42 um   2.07 mV  5.24 mV, 0.75% 5.23 mV
upper   VSS   286              1.62 and 3.78 um   3.05 mV  5.88 mV, 0.84% 5.88 mV
lower   VDD   273              0.10 and 5.30 um   0.00 mV  3.70 mV, 0.53% 3.69 mV
lower   VSS   286              2.70 and 2.70 um   4.04 mV  6.30 mV, 0.90% 6.29 mV
======= ===== ================ ================== ======== ============== =========

The drop is read at the single tile node, so a tile's worst and mean are the same value. The table
gives the worst and the mean over the eight tiles of a row. The stub is the current on the M5
segment from the node to its nearest stack times that segment's resistance (0.463 ohm a square,
0.12 um wide). What remains after the stub, 2.3 to 3.7 mV, lies in the stacks, M8 and the M8-to-M9
vias. It partly offsets the stub, because the nearest stack carries more where the node is closer
to it: 0.503 mA in the lower row against 0.430 mA in the upper one for VDD, and 0.379 mA in the
upper row against 0.302 mA in the lower one for VSS.

The stub comes from loading the abstract at one line. In the tile itself the cells draw current
along the whole strap, the stacks share it, and the M8 phase would matter much less. We did not
run an analysis with that distributed load. The sign-off figure is what counts, and both rails are
within the top's 1.5% share.

Proposed fix
------------

Moving the lower row up by 4.32 um (two steps of the 2.16 um row snap) puts its centre line at
64.80 um, which is 12 pitches, at the upper row's phase. The edge margin below would grow to
6.48 um and the spine would shrink from 71.28 to 66.96 um. The lower tiles would then see the upper
tiles' geometry, so their drops should match the upper row's: VSS from 6.30 to about 5.88 mV
(0.90% to 0.84%) and VDD from 3.69 to about 5.24 mV, leaving 0.84% as the worst rail. A change of
the M8 offset alone moves both rows together, so it trades one rail against the other. This is an
estimate from the r11 figures. The design was not changed, and neither the flow nor the IR analysis
was run again.
