Design review
=============

Before any design work the plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each is listed with its severity, the fix now in the specification
or the reason for none, and the test or run that covers it. S1 and S2 come from a second review of
the reset and crossing behaviour, and R12 to R14 from the review of the 1.1 GHz speed grade's plan. R15 is
a fault of the testbench that sign-off's gate-level runs of that grade found. R16 to R20 come from
the review of the plan to recover the grade tile's hold buffers (release 1.4).

A high severity means that a requirement fails or that the design cannot be built as planned. A
medium severity means that a requirement is at risk or that a redesign is likely. The results in
the last column are from the first full pass through layout and sign-off (runs r06 and r07).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The jerk's changeover term missed a factor of the scale. With r_out = 2^-10 the term
       b = m g1 (dx.dv) came out 2^20 too small, because ds/dt = 2 (dx.dv) scale and the
       prescaled mass only absorbs 1/r_out^3. At dx = (3, 2, -1)e-4 and dv = (1, -3, 2)e-2
       (s = 0.147) the jerk was (0.163, -0.489, 0.326) against (0.809, -0.058, 0.111) by finite
       differences. A model written from the plan would have matched the RTL bit for bit.
     - high
     - Stage S also forms q = (dx.dv) x scale, and b = m g1 q.
     - Model test (``model/test_model.py``): force and jerk against double precision and jerk
       against finite differences of the force, at r_out other than 1.
   * - R2
     - The drain could start before the lists were written. A list of odd length kept its last
       entry in the pairing register, so the drain read a word not written in this sweep. With a
       burst of neighbors at the end of a sweep, 24 to 52 candidates were still queued when the
       end record left the tiles, and drain reads met list writes on the single SRAM port.
     - high
     - The end record travels through every candidate FIFO as a marker. Each list manager writes
       its half-filled words and reports done, and the drain waits for all four.
     - Bench case ``lists`` (lengths 1, 3, 63, 64 and 65, ending in a neighbor burst on one hub),
       in RTL and in gate-level simulation.
   * - R3
     - The self-pair was undefined. The j stream normally holds the i-particles themselves, which
       gives dx = 0 and s = 0 32 times a sweep. Every list then held its own particle, and
       s^-3/2 from a zero exponent (about 2^190) lay far beyond fp24.
     - high
     - A tile compares the j index with the slot's own index and on a match adds nothing and makes
       no candidate. The result for distinct particles whose s flushes to zero is defined in the
       Interface chapter.
     - Bench case ``basic``, whose j stream holds every i record and one pair of distinct
       coincident particles.
   * - R4
     - A reset could not pass gated clocks. With the compute reset asserted while idle, the hub
       and tile reset stages sat behind gates that were off, so hubs 1 to 3 and all tiles kept
       their state, and a candidate valid flop that started at 1 pushed a phantom candidate.
     - high
     - Reset stages and ``clk_en`` registers are on ungated clocks, and every clock gate is forced
       on while its domain's reset is asserted.
     - Four-state reset check from all-X with no traffic (``make check-xprop``: no unknown control
       output in 400 cycles), and every bench run on the synthesized and routed netlists from three
       random starts and all ones (sign-off's gatesim, 24 of 24 at both levels).
   * - R5
     - The register crossing lost or invented accesses on a reset of one side. A register reset
       after an odd number of accesses flipped the request toggle and caused a phantom access
       with reset values. A compute reset alone replayed the last access or completed the next one
       at once. Right after a register reset the synchronized compute reset flag still held its
       reset value.
     - high
     - Each reset is synchronized into the other domain. Both toggles are held at 0 while either
       side is in reset, and compute accesses wait until both sides are out of reset and the
       handshake is idle.
     - Bench runs ``reset_core``, ``reset_reg``, ``reset_both``, ``crossing_core`` and
       ``crossing_reg``, with an access in the first cycle after each reset.
   * - R6
     - Clustered sweeps were throttled. With 64 consecutive j records inside the threshold of all
       eight i-particles of one hub, 8 candidates came every 6 cycles against 6 pops. Even with
       52 entries of FIFO slack the sweep reached only 5,268 pairs a kilocycle (5,205 at 512
       records), below 5,300.
     - medium
     - A list manager pops up to two candidates a cycle and writes at most one word a cycle
       through a short queue. Paired writes stay at two every three cycles even when every pair is
       a neighbor.
     - Bench run ``clustered`` with the cases ``clustered`` and ``allneighbors``, each printing
       its throughput and hold cycles.
   * - R7
     - A config record could overtake pairs in flight. A config record taken six cycles after j
       record n changed the scale and threshold used by record n's pairs at stages S and N, so all
       32 of its pairs differed from the model's stream order.
     - medium
     - The ingress issues a config record only once the tile pipelines are empty.
     - Bench case ``config_mid``, whose config record moves the threshold across the earlier
       record's pairs.
   * - R8
     - ``I_SLOTS`` other than 2 did not map. At three slots a hub held 12 i-particles with 384
       list words against 256 in one SRAM. At one slot two SRAMs would have left a list manager
       serving eight tiles.
     - medium
     - The specification's table gives the SRAM count and mapping for each value: four at one and
       two slots, six at three with two shared SRAMs and write arbiters.
     - Elaboration at ``I_SLOTS`` = 1, 2 and 3 with an assertion that no list manager addresses
       more than 256 words, and the bench at the chosen value.
   * - R9
     - The top logic did not fit 18,000 cells. Sixteen FIFOs of 16 entries with 32-bit words, 1,024
       pairing flops and the rest of the top came to about 21,000 cells.
     - medium
     - FIFO words stay narrow (24 bits) and their depth is derived. The specification budgets the
       top's cells by block. A count that is still off is corrected in the specification, not met by
       padding or cutting logic.
     - First synthesis of ``nfp_top``, with its cells reported by block (22,495 cells, the
       specification's cell budget section).
   * - R10
     - As raised, an output with a 450 ps budget kept only about 25 ps for logic after 400 ps of
       insertion delay.
     - medium
     - Rejected in that form, because the port budgets count from the mean clock arrival at the
       level's registers, so the insertion delay cancels, and sign-off holds the port registers
       within 30 ps of that mean. Kept is that logic after an output register loses the margin, so
       every top output comes straight from a register through a buffer, and ``s_axis_tready`` is
       registered with a two-entry skid buffer.
     - Routed timing of the port paths at SS and FF and sign-off's clocks check, both passed at the
       top (setup +26.4 ps, hold +7.8 ps, port-register skew 20.7 ps against 30 ps).
   * - R11
     - As raised, the tile's insertion delay was to be added to its input delays.
     - medium
     - Rejected in that form, for the reason given under R10. Kept is that the hub register can sit
       up to about 92 um from its farthest tile pin, not 70, where the SRAM's halo pushes it away,
       and that minimum delays must come from the FF corner, or about 135 inputs of each tile get
       needless hold buffers. The budgets now come from the repeated-wire estimate at 92 um with
       minimums from FF, and are refreshed from the tile's measured insertion delay.
     - Flat timing across the hierarchy (``make check-flat``) in r07: hold at FF +30.0 ps on
       ``jb_``, +19.4 ps on ``cand_`` and +35.1 ps on ``drain_``, with 290 hold buffers on 137 of
       the tile's 143 input bits. The minimums were then taken from the delivered arrivals of the
       top's flat timing at FF less 6 ps: ``jb_`` 34, ``drain_addr`` 35, ``rst_core_n`` 40 and
       ``clk_en`` 31 ps (run r09). Buffers on the tile's input paths fell to 191 on 141 bits
       (215 with the old minimums on the same floorplan); most of the rest sit on ``jb_data`` into
       registers late on the tile's tree, which no input budget removes. The delivered arrivals
       move with the top's hold repair, which works against the tile's timing view, so flat
       timing's hold slacks are the test, and they held in the signed-off build (run r10). That
       top delivered ``rst_core_n`` at 36.0 ps, under its 40, so its minimum became 30 ps; in
       the build of release 1.0 every group arrives above its minimum at FF (``jb_`` 39.8,
       ``drain_addr`` 38.0, ``rst_core_n`` 40.2, ``clk_en`` 32.9 ps), flat hold at FF is +7.2 ps,
       and the tile keeps 193 buffers on 141 input bits (run r11).
   * - S1
     - A configuration write just after the compute reset ended was acknowledged but never
       reached the compute domain.
     - high
     - The register side sends a ``CTRL`` snapshot once both sides are out of reset, writes wait
       for the compute domain's acknowledge, and ``s_axis_tready`` stays 0 until the snapshot has
       arrived (Interface chapter, Resets and the crossing).
     - Bench runs ``registers`` (a ``CTRL`` write in the first cycle after a compute reset and one
       during it) and ``crossing_core``.
   * - S2
     - A compute reset alone cleared the tiles' scale and threshold, and nothing defined how they
       were restored.
     - high
     - Config records are the one source of these values. After a compute reset, i, j and end
       records are discarded with ``NOCFG_ERR`` until a config record arrives.
     - Bench run ``protocol`` (records without a config record after a compute reset give no
       results and set ``NOCFG_ERR``).
   * - R12
     - The tile is 65.2% routed against the floorplan check's bound of 66%, about 52 um2 or 700
       small buffers. Closing the grade's 56 ps in the tile by upsizing and setup buffers, with
       more hold cells at FF, would overrun it, and a tile at 66% once overflowed global routing
       by 218 tracks (run r07).
     - medium
     - Area-neutral means first, and the bound kept. Synthesis at 909 ps chooses SLVT on the cones
       that need it (13.5% of the synthesized cells), and the layout's repair stays LVT. The
       tile's worst path of the 1.0 GHz grade then has +20.4 ps at placement, with no upsizing,
       useful skew or layout Vt swap (Specification, Speed grades).
     - The tile's utilization at each placed trial (61.7% to 61.9%, run r18) and the floorplan
       check on the routed grade (run r19).
   * - R13
     - The carried fixes sit in files that the 1.0 GHz build reads, and any change there moves its
       placement. The top's ``frozen`` check would still pass against a rebuilt base, while
       revision 2's ECO no longer stands on release 1.2's masks, and no checksum of release 1.2's
       views was committed.
     - high
     - Every grade setting is in files of the grade's own (``flow/*_1100``,
       ``constraints/*_1100``, ``tools/grade.mk``), and no input of the 1.0 GHz stages changed.
       The sums of a clean build of release 1.2's views are committed as
       ``runs/grade_1000_reference.sha256``, and ``make signoff`` compares the build with them.
     - ``check-reference`` in the clean build of release 1.3 (run r19).
   * - R14
     - The tile's port maximums are repeated-wire estimates with no period in them, and the
       minimums are FF hold figures. Deriving them again at 909 ps reopens the tile, top and flat
       loop that took three builds (r09, r10, r12) to settle at 1.0 GHz.
     - medium
     - The 1.0 GHz budgets are kept in the grade's constraints, and only ``rst_core_n``'s minimum
       moves, to ``clk_en``'s 24 ps, because both leave the hub by the same structure. The grade is
       judged by flat timing.
     - Flat timing of the grade, with the delivered minimums against each budget (run r19).
   * - R15
     - The testbench armed both monitors at whichever reset it drove first. With seed 7 at
       0.909 ns the register reset started at 41.370 ns and the first compute reset at
       41.860 ns. From the all-ones start the design, not yet reset, offered a beat on the
       ``clk_core`` edge between them, and the bench failed the ``crossing_core`` run on an
       unexpected result beat, on the RTL and on both netlists of the 1.1 GHz tile (run r19). In
       40 seeds of the ``cases`` run from all ones the compute checks armed early in 4 at each
       period and the register checks in 9 and 16. The directed bench's candidate-FIFO scoreboard
       armed on any low reset, also one left by a random start.
     - medium
     - Each domain's checks arm at the first reset of that domain that the bench drives, and the
       scoreboard once the first compute reset has reached its FIFO (Specification, Testbench).
       No check was removed or narrowed.
     - Gatesim of both grades with the new bench, the sweep of 40 seeds from all ones at both
       periods (``make bench-arm-sweep``) and three reset faults planted in copies of the RTL
       (``make bench-faults``), all in run r20.
   * - R16
     - The tile's sign-off entries hold ``jb_`` at input_ns [0.034, 0.200], and likewise the other
       hub inputs, in every mode and corner, and the constraints' minimum may be no larger than the
       first figure. An SS minimum above 34 ps, which is what removes the buffers, fails the sdc
       check in the slow sessions, and in shift mode too, since the scan flop's D keeps its hold arc.
     - high
     - The grade tile's entries hold the largest corner's minimum, SS's, with a written reason
       (``signoff/nfp_tile_1100.toml``); the flat check holds each corner's delivered minimum to
       that corner's own budget (Specification, Speed grades, Tile hold recovery).
     - The grade tile's sdc check in every mode and corner, and the flat check's verdicts by
       corner, in the release build (run r22); the flat check failing on a raised budget
       (``make check-flat-planted-1100``).
   * - R17
     - The tile flow timed slow and fast in one session and read the constraints once after the
       tree: ``set_input_delay`` takes no corner, so with the FF figure SS is buffered as before,
       and with the SS figure FF is under-repaired. The final constraints, which the flat check
       reads, also hold one figure, and the constraints helper may pick another reference register
       over two corners than over one.
     - high
     - From the tree on, each corner is a mode of the constraints with a scene of its own
       libraries, so repair judges each corner against its own minimums; the final stage writes
       each mode's constraints for the flat check; the flow picks the reference register of each
       corner alone. The helper's two forms still pick different registers, whose arrivals lie
       within 1.4 ps of each other (run r21).
     - Sign-off's hold at each corner on the grade tile, and the input hold buffers counted after
       each repair (runs r21 and r22).
   * - R18
     - Sign-off times hold at TT, while the tile flow loaded slow and fast only and the flat check
       ran SS and FF. With the SS buffers gone, TT hold on the inputs is first seen in sign-off's
       typical session.
     - medium
     - The typical corner joins the grade tile's flow (its own mode), the flat check and the budget
       table.
     - Flat timing of the grade at TT, and sign-off's typical sessions (run r22).
   * - R19
     - ``m_axis_tready`` into the drain's gated captures of the 1.1 GHz top: rebuilt on run r18's
       changed tile, the top gave flow setup +4.7 ps and flat hold 0.0 ps at SS, and the repair at
       the tree had padded the path by 82 ps at SS where the routed tree needs about 10 ps.
     - medium
     - The repair at the tree leaves that input's hold to the repair on the global routes, by an
       exception that only the tree stage reads. On the trials' tops two more faults showed and
       were fixed: four global-route edges one track over the reserve (M4 and M6 keep 22%), and
       two input ports whose buffers the setup repairs took out (the buffers are put back after the
       repairs on the global routes).
     - ``make tready-padding-nfp_top_1100``: the hold cells on the input's paths fell from 160 to
       14, none on the worst path at SS; the path's setup at SS and hold at FF in sign-off (run r22).
   * - R20
     - Rebuilding ``nfp_top``'s base on a new tile gives revision 2 new lower layers, the top's
       frozen check compares with that rebuilt base and cannot see it, and sums taken from the same
       build make the reference check compare the build with itself.
     - high
     - The change is made in the 1.1 GHz grade's files only; the 1.0 GHz grade keeps release 1.2's
       masks and sums.
     - ``make check-reference`` in the release build (run r22).
