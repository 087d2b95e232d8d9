r23: release 1.5, revision 3 of the register crossing and scan_en in the tops' shift mode
==========================================================================================

Two faults of release 1.4 changed the RTL and the tops' constraints, so both grades were laid out
again from the RTL of revision 3.

* The compute side's ``read_data`` was cleared by the compute reset, and the register side's
  request fields by the register reset (and when it saw the compute reset), while the other side,
  which sees that reset only through its synchronizer, could still be sampling them. The crossing
  constraints' reason for removing their hold check and bounding them by one ``clk_core`` period,
  that the data is held for the whole handshake, was untrue across a reset. The held registers now
  have no reset and load only when their side serves or starts a transfer; ``ID`` reads 0x4E465003.
* The 1.1 GHz top's flow false-paths the setup of ``scan_en`` at 909 ps, and sign-off's shift mode
  held ``scan_en`` at 1, so no run timed the enable. The tops' shift mode now leaves it free with the
  tester's 2 ns, in both grades.

Builds
------

=========================== =========================================================================
Build                       What happened
=========================== =========================================================================
Clone of 7b2f942, empty     ``make -j4 THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record signoff``.
build folder                Tiles PASS, ``check-reference`` OK (the 1.0 GHz tile's five views equal
                            release 1.2's). Both tops FAIL on ``slack`` and ``crossings``, the 1.1 GHz
                            grade's own checks FAIL on the flat check (below).
Same folder, 34d358f        Stopped at the 1.1 GHz tile's final stage (``cp: cannot stat
                            '/5_route.odb'``): ``grade_routed`` was expanded before it was defined.
Same folder, 8165456        The content stamps ran every stage whose inputs changed. Tiles PASS, both
                            tops OPEN on the mutant score alone, own checks and reference PASS.
Clone of d90aab8, empty     The release build, the same command, 15:49 to 17:50 UTC (121 minutes, the
build folder                tops' sign-off runs 81 minutes side by side with the own checks). Every GDS,
                            DEF, view and the ECO's database equal the build above byte for byte, and
                            so do the verdicts and ``runs/signoff.csv``.
=========================== =========================================================================

The first build's sign-off of the tops:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/shift/SS: -1.7302 ns (at least 0), scan_en to u_regs.u_acknowledge_sync.meta$_DFF_P_/SE;
         2 of 31801 endpoints miss                                    (nfp_top; nfp_top_1100 -2.6816 ns)
   FAIL  crossings    7 of 8 items passed
         fail unlisted/shift: 3 crossings with no [[crossing]] entry: u_core_reset.reset_n_out (clk_core)
         to u_regs.u_core_reset_sync.meta (clk_reg), ...

The crossing's bound, ``set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to``
the synchronizer cells, also took ``scan_en``, whose 2 ns budget counts from ``clk_core``, into the
scan enable pins of ``u_regs``' two synchronizers. The bounds and their hold exceptions now name the
synchronizers' D pins. With ``scan_en`` free the shift mode has the functional paths too, so the
reset crossings' entry now holds in both modes. The own flat check failed on the same path (flat
shift setup -1,721.0 ps and -2,695.7 ps at SS).

Hold budget of one tile input
-----------------------------

The first build's flat check of the 1.1 GHz grade failed on ``drain_addr``: hub 0 delivered
``g_tile[2]``'s ``drain_addr[2]`` at 49.4 ps against the tile's minimum of 53 ps at FF and 68.0 ps
against 72 ps at TT (107.1 against 100 ps at SS). A session of the flat check that listed every tile
input within 4 ps of its minimum found this pin alone, at both corners. Flat hold on that end was
+19.7 ps, so the miss is in the tile's assumption, not in the hold itself. The pin sits directly on
the net from the address register's driver (``_12592_``), where the other tiles take the bit through
``load_slew`` buffers.

The grade top now takes a metal-only ECO between its route and final stages
(``eco/nfp_top_1100_drain_addr.tcl``, written by hand): the pin moves to a net of its own behind
``spare_hub0_buf_0``. ``eco/eco.tcl`` first checks the connections that the patch expects and stops
on any other database (seen: ``FLW-0944`` on a copy of the patch that names ``g_tile[3]``). The ECO
routed three nets again with no violation left:

.. code-block:: text

   [INFO FLW-0943] ECO: 3 connections, 3 nets routed again
   nets rerouted 3
   layer M1 3 / M2 3 / M3 3 / M4 2 / M5 1, vias VIA12 3, VIA23 3, VIA34 2

Delivered minimums after it, the least over the sixteen tiles (budget in brackets, the same in the
shift mode):

============== ================== ================== ==================
Class          SS                 TT                 FF
============== ================== ================== ==================
``jb_``        97.0 (87) ps       63.8 (58) ps       48.8 (41) ps
``drain_addr`` 119.5 (100) ps     82.2 (72) ps       62.7 (53) ps
``rst_core_n`` 104.3 (87) ps      72.8 (60) ps       54.6 (45) ps
``clk_en``     95.6 (85) ps       67.5 (55) ps       52.0 (38) ps
============== ================== ================== ==================

Sign-off
--------

.. code-block:: text

   whole runs (make signoff, --record):
   PASS nfp_tile: SIGNOFF PASS nfp_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top (exit 0): SIGNOFF OPEN nfp_top (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record
   PASS nfp_tile_1100: SIGNOFF PASS nfp_tile_1100: 28 passed; not applicable: macros, antenna,
     rebuilt, levels, faults, record
   FAIL nfp_top_1100 (exit 0): SIGNOFF OPEN nfp_top_1100 (not signed off): 29 passed;
     open: mutants; not applicable: antenna, rebuilt, faults, record
   PASS checks
   PASS checks_1100
   PASS reference

The 1.0 GHz top has no ``frozen`` check now, since it is no longer an ECO on a base. The release
runs (``--release``) were not run for this version. ``make handoff`` wrote the views of both grades
on the clean build, with the 1.1 GHz grade's ECO patch and layer report; its spare list gives
``spare_hub0_buf_0`` as used.

=============================== ====================== ====================== =====================
Figure                          r22 (release 1.4)      r23 (release 1.5)      Change
=============================== ====================== ====================== =====================
1.0 GHz top setup at SS         +45.0 ps               +76.9 ps               +31.9 ps
1.0 GHz top hold (FF)           +10.4 ps               +9.3 ps                -1.1 ps
1.0 GHz top power at TT         138.46 mW              138.35 mW              -0.1%
1.0 GHz top placed cells        32,133                 32,013                 -120
1.1 GHz top setup at SS         +26.9 ps               +19.4 ps               -7.5 ps
1.1 GHz top hold (FF)           +5.5 ps                +5.5 ps                \-
1.1 GHz top power at TT         153.13 mW              153.81 mW              +0.4%
1.1 GHz top placed cells        30,684                 31,245                 +561
Timed endpoints, each top       44,790                 54,662                 +9,872
Tiles (both grades)             \-                     byte for byte r22's    \-
=============================== ====================== ====================== =====================

The 1.0 GHz top's worst setup path at SS is ``s_axis_tvalid`` into ``u_ingress.input_end``, its worst
hold at FF ``g_tile[8]`` into a FIFO word of hub 2 (+9.3 ps). The 1.1 GHz top's worst setup is
``m_axis_tready`` into ``u_drain.buffer_count[0]`` (+19.4 ps), its worst hold ``scan_in[265]`` into
``g_hub[1].u_hub.bus_data_out[98]`` at FF (+5.5 ps; +11.5 ps at TT, +14.3 ps at SS). The shift mode's
setup at SS is +173.7 ps and +276.4 ps, on the crossing's bound of ``u_regs.request_select`` into
``u_crossing.read_data``, which the shift mode now times as well. The timed endpoints rose by the
9,872 ends of ``scan_en``. The mutant score is 25 of 30 with control 17 of 20, the same survivors.

``scan_en`` in the shift mode
-----------------------------

``make scan-enable`` on sign-off's parasitics, setup at SS and hold at FF, by kind of end:

Each top has 9,872 ends: 9,573 scan flops, 283 clock gates and 16 tile pins.

============== ========================================== ==========================================
Top            Worst setup at SS                          Worst hold at FF
============== ========================================== ==========================================
1.0 GHz        +7,142.5 ps at ``g_tile[7]``'s ``scan_en``  +35.5 ps at a list queue flop of hub 0
1.1 GHz        +6,207.1 ps at ``u_regs.reg_rdata[19]``     +18.8 ps at a FIFO word flop of hub 0
============== ========================================== ==========================================

The 1.1 GHz top's worst path, from the report:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_regs.reg_rdata[19]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_reg)
                         533.9  533.9   clock network delay (propagated)
                        2000.0 2533.9 ^ input external delay
       1    3.3   64.7   43.7 2579.1 ^ input303/Y (HB1xp67_ASAP7_75t_L)
      ... fourteen slew buffers in a chain, 32 to 66 loads each ...
                 108.9   10.8 3652.2 ^ u_regs.reg_rdata[19]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                      10000.0 10000.0   clock clk_reg (rise edge)
                        -150.0 9902.9   clock uncertainty
                         -43.6 9859.3   library setup time
                              6207.1   slack (MET)

The grade's flow repairs no setup from ``scan_en``, so its enable is a chain of slew buffers, about
1.1 ns deep. The 1.0 GHz top's flow times it at the functional clocks, and its worst path takes
270 ps of inverters from the port to ``g_tile[7]``'s pin. Both meet the shift cycle by more than
6 ns. ``make scan-enable-nfp_top_1100
SCAN_ENABLE_SDC=func.sdc``, where ``scan_en`` is a constant, failed as it must: ``FAIL scan_en
nfp_top_1100 SS setup: no timed path from scan_en`` and the same for hold.

Own checks
----------

============================== ========================== ==========================
Check                          1.0 GHz grade              1.1 GHz grade
============================== ========================== ==========================
Flat setup at SS               +29.3 ps                   +15.9 ps
Flat hold, SS / TT / FF        +18.1 / \- / +8.3 ps       +6.9 / +9.1 / +2.5 ps
Flat shift setup at SS         +158.6 ps                  +264.4 ps
SLVT, routed tile and top      3.3%, 0.0%                 8.0%, 1.9%
Idle power ratio               1.71%                      1.82%
Hold buffers, tile and top     770, 4,455                 402, 4,667
============================== ========================== ==========================

The 1.1 GHz grade's flat hold at FF fell from +7.4 ps (r22) to +2.5 ps; the check reports the
slack and not that path. Its hold classes: tile inputs 0, scan paths 395, other tile paths 7, top
nets into the tiles 22 (r22: 6), top elsewhere 4,645, grade 11,099 (r22: 10,773).
``make tready-padding-nfp_top_1100``: 77 hold cells on ``m_axis_tready``'s 137 hold paths (r22: 14),
worst hold +29.6 ps at SS and +10.8 ps at FF with no hold cell on the worst path, worst setup
+18.2 ps. The four-state check showed no unknown control output after reset.

Testbench
---------

All fourteen runs of ``tb/run.sh`` pass on revision 3 with the crossing watch
(``tb/nfp_tb_crossing_watch.sv``). On the RTL of c18afa2, with its ``ID`` set to revision 3's for
the run, the ``crossing_core`` run fails on ``read_data_held`` at 812 ns (``read_data`` 1 to 0
under the compute reset) and the ``crossing_reg`` run on ``request_held``; with the error limit
lifted the two runs show 9 and 18 failures of ``read_data_held`` and ``request_held``, and 18 of
``request_held``. Both runs end ``BENCH PASS`` there without the watch, because the port checks
accept a read that a reset cuts. The sign-off command's bench does not compile the watch, so it
adds nothing to the mutant score.

Not run
-------

The release runs (``--release``) of the four levels, and ``make check-flat-planted-1100`` on this
build. The path of the 1.1 GHz grade's flat hold at FF was not read.
