r16: the metal-only ECO to revision 2, clean sign-off and release 1.2
=====================================================================

Commit 20bc9fa holds revision 2 of the RTL (``ID`` reads 0x4E465002), the bench's new ``odd_loads``
case and expected ``ID``, and the ECO stage in ``eco/``. ``make`` builds the base of run r15 from
the RTL with the revision-1 ``ID``, and the ECO then rewires the base's routed top. A fresh clone
of 20bc9fa, with an empty build folder, ran ``make -j3 signoff SIGNOFF_ARGS=--record`` (8 threads a
run) in 63 minutes. The recorded figures and the pictures of this build were committed as a118cb3,
which with the records of runs r15 and r17 changes no input of the flow. On that commit and the same build, ``signoff run
signoff/LEVEL.toml --release -j 8`` ran at each level, one after the other, each into a folder of
its own, and ``make handoff`` wrote the hand-off views.

.. code-block:: text

   whole runs (make signoff, --record):
   SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults, record
   SIGNOFF OPEN nfp_top (not signed off): 29 passed; open: mutants; not applicable: antenna,
     rebuilt, faults, record
   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (control 17 of 20)
   own checks: PASS (scan shift, four-state reset, flat timing, SLVT, idle power, skew,
     floorplan and bit slices)

   release runs (--release):
   SIGNOFF PASS nfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
     faults  (record: 24 of 24 figures compared)
   SIGNOFF FAIL nfp_top (not signed off): 30 passed; failed: mutants; not applicable: antenna,
     rebuilt, faults  (record: 25 of 25 figures compared; frozen, equiv, rtl and drc passed)

The base is the same as in r15, byte for byte: the top's and the tile's GDS of this build have the
checksums of r15's, and so do the tile's LEF and its three Liberty views. The ECO leaves the tile
alone, so the tile of release 1.2 is that base's tile.

The ECO
-------

The patch script simulated every register's next state in the base's routed netlist and in the
synthesis of revision 2 over 65,536 random patterns and found two that differ:

.. code-block:: text

   u_regs.reg_rdata[0]$_DFFE_PP_: clear (_13900_ & _22599_), which differs in 249 of 65536 patterns
   u_regs.reg_rdata[1]$_DFFE_PP_: set (_13900_ & _22599_), which differs in 249 of 65536 patterns
   14 connections on 4 spares: spare_regs_aoi21_0, spare_regs_aoi21_1, spare_regs_inv_0, spare_regs_inv_1

Nineteen pairs of the register block's nets give the term, and the script took the pair on the
lowest layers. Each bit takes an AOI21 and an inverter at the input of the hold cell chain ahead of
its register (``hold19040`` and ``hold18957``), so that the new paths keep the hold cells' delay.
The router routed the changed nets in 5 seconds with no violation. Sign-off's ``frozen`` check:

=================================== =========
Figure                              r16
=================================== =========
cells added, removed                0, 0
cells resized, moved                0, 0
nets rerouted                       10
layers changed                      M1 to M4, V1 to V3
layers kept as the base's           M5 to M9, V4 to V9, Pad
=================================== =========

The ten nets are the two old next-state nets, the two nets that gained a pin, the four new nets,
the register block's spare tie net and one neighbour that the router moved. M4 changed because
two of the nets that lost a pin had run on it (their whole wire is removed) and one joined net
runs there. A first version of the stage held only the rerouted nets to M2 and M3 and took the
first pair it found; the router then joined the new pins to their nets up on M6 and M7, and the
ECO changed M1 to M7. Preferring the low pair and holding joined nets whose wire lies on M2 and M3
brought it to M1 to M4.

The patch script was seen to fail on two bad inputs: with the base's netlist given as the revised
one, "FAIL no register's next state differs between the netlists" (exit 1); and with a revised RTL
whose ``CTRL`` read returns the inverted ``LIST_EN``, "FAIL u_regs.reg_rdata[0]$_DFFE_PP_: the new
next state is neither the old one with a term cleared nor set" (exit 1). Its random patterns hold
each input bus at 0 in a quarter of them and below 64 in another quarter; before that, the
inverted ``CTRL`` read went unseen, because address 0x4 never came up. The patch is a candidate
only: sign-off's ``equiv`` and ``rtl`` checks are its proof.

Figures
-------

Figures of the top, the base of r15 against the ECO of r16, from sign-off unless marked:

=================================== ================= =================
Figure                              r15 (base)        r16 (revision 2)
=================================== ================= =================
placed cells                        32,133            32,133
setup at SS, hold at FF             +45.0, +10.4 ps   +45.0, +10.4 ps
flat setup at SS, hold at FF (own)  +29.3, +8.3 ps    +29.3, +8.3 ps
static IR drop (worst rail)         0.90%             0.90%
power at TT (whole top)             138.46 mW         138.46 mW
idle-power ratio (own)              1.74%             1.74%
control mutants caught              16 of 20          17 of 20
all mutants caught                  25 of 30          25 of 30
=================================== ================= =================

The ECO's paths are on ``clk_reg`` at 200 MHz and gained two gates each, so no slack figure moved.
The new bench case catches control survivor 106 (tile 8, the clear of slot 0 inverted); the
overall score stays 25 of 30, with survivors 6, 7, 8, 10 and 21 as in release 1.1.

Hand-off
--------

``make handoff`` gave the views of release 1.1 in kind from the ECO's database, and beside them
``nfp_tile_spares.txt`` (266 spares, all free), ``nfp_top_spares.txt`` (285, 4 used),
``nfp_top_eco_patch.tcl`` and ``nfp_top_eco_layers.txt``. It ran in 22 seconds on this build,
with nothing rebuilt. The LEF straps and the views' content were not compared with release 1.1's.

Not run or open: the carried items of the review of release 1.1 were tried on release 1.1's layout
(run r17) and are not in this release; the mutant score keeps the macro from being signed off.

After the release, the layout tool's own per-net layer command moved from ``eco/eco.tcl`` into a
hook in ``tools/`` (commits 7034419 and c10dc09). ``make eco`` on the same base then gave the ECO's
DEF and GDS with the checksums of this build. CI (``.ci/run``, empty HOME) passed on a fresh clone of
c10dc09 with 6 cores beside the top's release run: 10 passed, 0 failed, in 22.5 minutes, of which
the top's function checks took 14.8.
