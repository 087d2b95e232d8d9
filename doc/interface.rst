Interface
=========

The macro ``nfp_top`` takes particle records on a 128-bit AXI4-Stream input, computes the short-range
Hermite force and jerk of every held i-particle against a stream of j-particles, and returns one result
record an i-particle on a 128-bit AXI4-Stream output. A register port on its own clock gives status and
the few settings that do not travel with the records. Every number format used below is defined in
the arithmetic chapter of the specification.

Ports
-----

Top level (``nfp_top``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ======== ============================================================
Port                  Dir   Width    Function
===================== ===== ======== ============================================================
``clk_core``          in    1        compute clock, 1.0 GHz
``rst_core_n``        in    1        compute reset, active low, synchronous to ``clk_core``
``clk_reg``           in    1        register clock, 200 MHz, asynchronous to ``clk_core``
``rst_reg_n``         in    1        register reset, active low, synchronous to ``clk_reg``
``s_axis_tdata``      in    128      particle record beat
``s_axis_tvalid``     in    1
``s_axis_tlast``      in    1        asserted on the third beat of every record
``s_axis_tready``     out   1        registered output
``m_axis_tdata``      out   128      result beat, registered output
``m_axis_tvalid``     out   1        registered output
``m_axis_tlast``      out   1        last beat of one i-particle's result, registered output
``m_axis_tready``     in    1
``reg_req``           in    1        register request, ``clk_reg``
``reg_we``            in    1        1 for a write
``reg_addr``          in    16       byte address
``reg_wdata``         in    32
``reg_ack``           out   1        registered output
``reg_rdata``         out   32       registered output, valid while ``reg_ack`` is 1
``scan_en``           in    1        scan shift enable, 0 in functional mode
``scan_in``           in    302      chain inputs, see Scan
``scan_out``          out   302      chain outputs
===================== ===== ======== ============================================================

Both streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and ``tready`` are both 1,
and a source never withdraws a beat it offers. All stream ports are timed against ``clk_core``.

Tile (``nfp_tile``)
~~~~~~~~~~~~~~~~~~~

The tile is hardened once and placed sixteen times. Its inputs go straight into registers and its
outputs come straight from registers, with the exception of ``clk_en``, which drives the tile's root
clock gate.

===================== ===== ======== ============================================================
Port                  Dir   Width    Function
===================== ===== ======== ============================================================
``clk_core``          in    1
``clk_en``            in    1        enable of the tile's root clock gate
``rst_core_n``        in    1        registered copy of the compute reset
``jb_valid``          in    1        a broadcast beat is present
``jb_kind``           in    2        record kind (0 i, 1 j, 2 end, 3 config)
``jb_comp``           in    2        Cartesian component of the beat, 0 to 2
``jb_load``           in    1        this tile takes the i record (kind 0 only)
``jb_slot``           in    2        slot of an i record
``jb_data``           in    112      beat payload, see Broadcast beats
``cand_valid``        out   1        a candidate or the end marker is present
``cand_end``          out   1        the end marker
``cand_slot``         out   2        slot whose i-particle found the neighbor
``cand_index``        out   20       index of the j-particle
``cand_flags``        out   2        bit 0 inner (s below ``S_IN``), bit 1 coincident (s is zero)
``drain_addr``        in    5        accumulator select: [4:3] slot, [2] 0 force 1 jerk, [1:0] component
``drain_data``        out   64       accumulator word, two cycles after ``drain_addr``
``scan_en``           in    1
``scan_in``           in    16       chain inputs
``scan_out``          out   16       chain outputs
===================== ===== ======== ============================================================

Records
-------

A record is three beats, with ``s_axis_tlast`` on the third. Beat k (k = 0, 1, 2) carries component k
of the position and of the velocity.

============ ========== ===========================================================
Bits         Beat       Field
============ ========== ===========================================================
[63:0]       0, 1, 2    position component k, fix64 (Q32.32)
[87:64]      0, 1, 2    velocity component k, fp24
[111:88]     0          mass, fp24, prescaled by the host by 1/r_out^3
[107:88]     1          particle index, 20 bits
[115:112]    0          record kind: 0 i, 1 j, 2 end, 3 config
============ ========== ===========================================================

All other bits are reserved. They are ignored on input and should be written as zero. A record whose
kind field holds 4 to 15 is discarded and sets ``STATUS.PROTOCOL_ERR``. A beat with ``tlast`` in
the wrong place (early or late) is handled by counting: the ingress takes every third beat as the end
of a record whatever ``tlast`` says, and sets ``STATUS.PROTOCOL_ERR`` when ``tlast`` disagrees.

A config record carries the scale from r^2 to s (``scale`` = 1/r_out^2) and the neighbor threshold
on s, both fp24, in beat 0:

============ ===========================================================
Bits         Field
============ ===========================================================
[23:0]       ``scale``, fp24
[47:24]      ``threshold``, fp24
[115:112]    kind, 3
============ ===========================================================

The end record has kind 2, and the rest of its three beats is ignored.

Sweep
-----

A sweep is a run of i records, then j records, then an end record. Config records may come between
sweeps or between any two records of a sweep, and apply to every record that follows them in stream
order.

* The n-th i record of a sweep (n from 0) is loaded into tile n / 2, slot n mod 2, and clears that
  slot's six accumulators. At most 32 i records are taken. A 33rd, or an i record after the first j
  record of a sweep, is discarded and sets ``STATUS.PROTOCOL_ERR``.
* Each j record is paired with every loaded slot. A pair whose j index equals the slot's own index
  adds nothing and makes no candidate.
* The end record closes the sweep. Once every pair has been accumulated and every list written, the
  result stream carries one result record for each loaded i-particle, in load order. ``s_axis_tready``
  stays 0 from the end record until the last result beat has been accepted.
* A sweep with no i records gives no result records.

After a compute reset the tiles hold no scale or threshold. Config records are the one source of these
values: the host must send a config record after every compute reset. Until one has been taken, i, j
and end records are discarded and set ``STATUS.NOCFG_ERR``.

Results
-------

A result record is three beats of accumulators, one list header beat and, when ``CTRL.LIST_EN`` is 1,
ceil(count / 4) list beats. ``m_axis_tlast`` is 1 on the last beat of each result record.

======== ============================ ============================
Beat     [63:0]                       [127:64]
======== ============================ ============================
0        force x                      force y
1        force z                      jerk x
2        jerk y                       jerk z
3        list header                  zero
4 ...    entries 4b and 4b+1          entries 4b+2 and 4b+3
======== ============================ ============================

In list beat b, entry 4b sits in bits [31:0], entry 4b+1 in [63:32], entry 4b+2 in [95:64] and
entry 4b+3 in [127:96].

Force and jerk are the slot's fix64 accumulators (Q32.32), summed over every pair of the sweep in
two's complement with wrap-around.

============ ===========================================================
Header bits  Field
============ ===========================================================
[19:0]       i-particle index
[38:32]      count of stored entries, 0 to 64
[48]         overflow: more than 64 neighbors were found
============ ===========================================================

A list entry is 32 bits: the j index in [19:0] and the flags in [21:20] (bit 20 inner, bit 21
coincident), with [31:22] zero. Entries are in stream order of the j records. Unused entries of
the last beat are zero. A list keeps its first 64 entries, and later neighbors only set the overflow
flag.

Neighbors
---------

A pair is a neighbor when s < ``threshold`` and the j index differs from the slot's own index.
``inner`` is set when s < ``S_IN`` (0x3C23D7, the fp24 value nearest 0.01), and
``coincident`` when s is zero. A coincident pair of distinct particles adds nothing to the
accumulators and is listed when zero is below the threshold.

Registers
---------

Addresses are byte addresses. Reads of an address that is not listed return 0, and writes to it or to
a read-only register are acknowledged and ignored. Bits that are not listed (``CTRL`` [31:1] and the
unused bits of ``STATUS``) read 0, and writes to them are ignored.

========== =============== ====== ========== =====================================================
Address    Name            Access Reset      Function
========== =============== ====== ========== =====================================================
0x0000     ``ID``          RO     0x4E465003 macro and revision: 0x4E ('N'), 0x46 ('F'),
                                             0x50 ('P'), then the revision, 0x03
0x0004     ``CTRL``        RW     0x1        [0] ``LIST_EN``: result records carry list beats,
                                             read as each result record is formed
0x0008     ``SCRATCH``     RW     0x0        free for software, register domain
0x0010     ``STATUS``      RO     0x0        compute domain, see below
0x0014     ``SWEEPS``      RO     0x0        sweeps completed since compute reset
0x0018     ``J_RECORDS``   RO     0x0        j records of the current or last sweep, counted
                                             from 0 again at the first i, j or end record after
                                             an end record. Config and discarded records leave
                                             it as it is.
0x001C     ``HOLD_CYCLES`` RO     0x0        cycles of the current or last sweep in which the ingress
                                             held j records for a full candidate FIFO
0x0020     ``ERR_CLEAR``   WO     \-         a 1 clears the matching sticky bit of ``STATUS``,
                                             reads 0
========== =============== ====== ========== =====================================================

``STATUS`` bits: [0] ``CFG_LOADED`` (the compute domain holds the register snapshot), [1]
``SCALE_VALID`` (a config record has been taken since compute reset), [2] ``BUSY`` (from the first
i, j or end record of a sweep until ``SWEEPS`` counts it), [3] ``DRAINING`` (while the sweep's result
records are formed and sent), [8] ``PROTOCOL_ERR`` (sticky), [9] ``NOCFG_ERR`` (sticky), [10]
``OVERFLOW`` (a list overflowed in the last sweep). A config record or a discarded record alone leaves
``BUSY`` at 0. The counters saturate at 2^32 - 1.

``STATUS`` and the counters follow the streams with the delays below, in ``clk_core`` cycles counted
from the edge that takes a beat at a port. A sweep is counted in ``SWEEPS`` 2 cycles after the edge
that takes its last result beat, and ``BUSY`` and ``DRAINING`` are 0 by then. A record shows in
``J_RECORDS``, ``BUSY``, ``SCALE_VALID`` and the error bits within 34 cycles of its first beat, or of
the beat whose ``tlast`` is misplaced, unless the ingress is holding j records for a full candidate
FIFO. Only a record queued behind a config record that follows j records waits that long, because a
config record enters the tiles once their pipelines are empty. Behind any other record the figure is at
most 5 cycles.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack``. The macro raises ``reg_ack``,
with ``reg_rdata`` valid on reads, and holds it until ``reg_req`` falls. The host then drops ``reg_req``
and may raise it again once ``reg_ack`` has fallen. Only one access is in flight at a time, so two
requests never meet on one register.

``ID``, ``CTRL`` and ``SCRATCH`` live in the register domain and answer in a few ``clk_reg`` cycles.
The other registers live in the compute domain and are reached through a toggle handshake with held
data, which takes about 6 to 10 ``clk_reg`` cycles.

* A write of ``CTRL`` updates the register-domain copy and is then carried to the compute domain. Its
  ``reg_ack`` comes once the compute domain has taken it, so every acknowledged write reaches the
  compute domain.
* A read of ``CTRL`` returns the register-domain copy, which equals what the compute domain uses
  whenever no write is in flight.
* ``ERR_CLEAR`` and the sweep counters are compute-domain accesses. A read of a counter that is being
  updated returns the value before or after that cycle's update.

Resets and the crossing
-----------------------

Each reset can be asserted alone. Neither stream accepts or offers a beat while the compute domain is
in reset, and the register port acknowledges nothing while the register domain is in reset. Each reset
is registered at its port, so a beat can still move at the first ``clk_core`` edge that samples
``rst_core_n`` low, and none from the second. Likewise ``reg_ack`` can still be 1 at the first two
``clk_reg`` edges that sample ``rst_reg_n`` low, and is 0 from the third.

=================== ======================= ============================================================
Reset               Minimum length          What it clears
=================== ======================= ============================================================
``rst_core_n``      24 ``clk_core`` cycles  the compute domain: ingress, hubs, tiles (slots,
                                            accumulators, scale and threshold), FIFOs, list managers,
                                            drain, compute-side status and counters, the compute side of
                                            the crossing
``rst_reg_n``       4 ``clk_reg`` cycles,   the register domain: ``CTRL`` (to 0x1), ``SCRATCH``, the
                    or 4 ``clk_core`` plus  register side of the crossing
                    2 ``clk_reg`` cycles
                    if that is longer
=================== ======================= ============================================================

The core reset is distributed in a pipeline of one stage at the port, one a hub and one a tile, with
every clock gate forced on while it is asserted, which takes at most 8 cycles. Its minimum length of
24 cycles also covers the two-stage synchronizer into the register domain, so that the register side
always sees a core reset (24 ns against two periods of 5 ns).

The register reset must outlast a round trip through the crossing. The compute side sees it through its
synchronizer and clears its acknowledge toggle, and that 0 must pass the register side's synchronizer
before the register side leaves reset. Otherwise the register side can take the first snapshot or
access after the reset as acknowledged before the compute domain has served it, and ``CFG_LOADED`` can
stay 0, which stops the particle stream. The round trip takes up to 3 ``clk_core`` cycles and 1
``clk_reg`` cycle, and one more of each when a synchronizer resolves a cycle late. The second term of
the minimum, 4 ``clk_core`` plus 2 ``clk_reg`` cycles, is the longer one only with ``clk_core`` below
400 MHz (at 100 MHz it comes to 50 ns, 10 ``clk_reg`` cycles).

Each domain sees the other's reset through a synchronizer. While either side is in reset, both toggles
of the crossing are held at 0.

* An access to a compute-domain register while the register side sees the compute domain in reset
  completes at once. A read returns 0, and a write of ``CTRL`` updates only the register-domain copy.
  An access in flight when the compute domain enters reset completes in the same way.
* A compute-domain access cut by a register reset may or may not have acted in the compute domain.
  The host repeats it after the reset.
* When both sides are out of reset, the register side sends a snapshot of ``CTRL`` through the
  crossing before it starts any other compute-domain access. Register accesses that reach the compute
  domain wait for it.
* The compute domain clears ``CFG_LOADED`` during its own reset and while it sees the register domain
  in reset, and sets it when the snapshot arrives. ``s_axis_tready`` is 0 while ``CFG_LOADED`` is 0, so
  the stream pauses during a register reset and resumes once the snapshot has arrived.
* A register reset alone leaves sweeps, accumulators, lists and the tiles' scale and threshold as they
  are. A compute reset alone leaves ``CTRL`` and ``SCRATCH`` as they are.

In the first cycle after ``rst_reg_n`` rises, a new register request may be raised. It is acknowledged
once the register side has seen the compute domain's state; a compute-domain access waits for the
snapshot. In the first cycle after ``rst_core_n`` rises, ``s_axis_tready`` is 0 and stays 0 until the
snapshot has arrived, at most about 12 ``clk_reg`` cycles later.

Scan
----

``scan_in`` and ``scan_out`` hold 302 chains. Bits 16t to 16t + 15 are the chains of tile t, bits 256
to 299 the top's ``clk_core`` chains and bits 300 and 301 its ``clk_reg`` chains. Each chain holds at
most 300 flops of one level and one clock domain. In shift mode both clocks run at 100 MHz with
``scan_en`` at 1, and the resets are held inactive.

Revision history
----------------

The revision is the low byte of ``ID``, and software can tell the revisions apart by it alone.

======== ============ ===========================================================================
Revision ``ID``       Change
======== ============ ===========================================================================
1        0x4E465001   first release (1.0 and 1.1)
2        0x4E465002   ``ID`` reads revision 2. Made from revision 1's layout by a metal-only ECO
                      with spare cells (release 1.2)
3        0x4E465003   The crossing's held read data and request fields keep their value through a
                      reset of either side, so a read that a compute reset cuts returns 0 or the
                      value read, never a mix of the two. Laid out from its RTL in both speed
                      grades (release 1.5)
======== ============ ===========================================================================
