r12: the top's layout cells, recovered at their causes
======================================================

Release 1.0 (run r11) placed 40,487 cells at the top from 22,051 synthesized. We counted them by
instance name in each stage's database and read the repair logs of every stage before changing
anything. Each trial below started from r11's synthesized netlist and ran the top's layout to
routing, at 8 threads, with the tile of r11. Cells are counted as r11 did, by instance name in the
routed database, without the sixteen tiles and four SRAMs.

Where the cells came from
-------------------------

=============================== ======= =========================================================
Stage of r11                    Cells   What the log says
=============================== ======= =========================================================
timing-driven placement         3,680   its own buffering passes, kept (``rebuffer*``)
clock tree and repair after it  5,104   hold buffers, plus 826 tree cells
global routing, repair          5,925   slew repair on nets that broke no limit, see below
global routing, timing repair   1,657   hold buffers
routed repair                   491     hold buffers, padding ends from +3.4 ps up to +10.2 ps
=============================== ======= =========================================================

The 5,925 buffers at global routing were the largest single cause. A session that loaded r11's
database after the tree, routed it and reported slew, capacitance and fanout found no violation at
all; the repair still buffered 5,568 nets. The router's repair cures noise on every net into or
over a hardened block by sharpening its edge to about 108 ps (it says so once a pin misses that
aim). Sign-off neither analyses crosstalk nor sets such a limit. It holds slews to the libraries'
320 ps and the SDC's limits, and before the repair the slowest edge at the top was 199 ps at SS.
The buffered nets, by class: 1,627 long nets inside the spine, 1,149 ``jb_data`` bits into tiles,
796 nets of fanout 16 and more, 604 scan paths, 483 ``drain_data`` bits, 224 tile scan outputs,
183 ``cand_index`` bits and about 100 others, plus 700 on nets that the repair itself made.

Hold buffers were BUFx2 and BUFx4 until the routed repair, which is the only step that reads no
don't-use list. The platform's ``*xp*`` pattern bars the delay cells HB1xp67 to HB4xp67 along with
the weak cells. At FF, HB4xp67 gives about 31 ps into a light load and BUFx2 about 14 ps, for the
area of BUFx4. That matters most where a path needs a lot of hold: ``clk_reg``'s 150 ps of
uncertainty (1,594 buffers in r11, about nine a path) and the stream inputs with a minimum delay of
0 (927 buffers on 116 bits).

Trials
------

r12a turns the router's noise cures off for the top. r12b also frees the four delay cells for the
top's repairs, and leaves the other ``xp`` cells barred by name. r12c also has the timing-driven
placer keep none of its own buffering (``GPL_KEEP_OVERFLOW = 0``), since the placement's repair and
the repair after the tree buffer the same nets by their limits. r12d puts BUFx2 on the ports again,
since in r12c the port buffering had taken HB1xp67, now the smallest buffer that the top's list
leaves, on 472 ports (``BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L``). The setup repair
still takes HB1xp67 as a small buffer (about 730 cells in r12c), which its timing accounts for.

=========== ======== ======= ======== ======= ========= ========== =========== ========
Trial       Top      Hold    Slew     Setup   Tree and  Global     Setup at    Setup,
            cells    buffers buffers  repair  ports     route      global      hold
                                                        overflow   route (ps)  routed
=========== ======== ======= ======== ======= ========= ========== =========== ========
r11         40,487   7,252   6,051    3,447   1,620     17         +10.0       +13.4, +10.2
r12a        33,426   6,591   12       3,180   1,631     3          +45.4       +51.5, +9.5
r12b        32,337   5,050   24       3,764   1,536     7          +6.8        +4.0, +10.0
r12c        30,502   3,439   1,262    1,984   1,730     1          +5.0        +30.5, +6.9
r12d        31,448   4,182   1,225    2,224   1,727     8          +14.1       +35.9, +8.3
=========== ======== ======= ======== ======= ========= ========== =========== ========

Slack is the flow's own figure (setup at SS, hold at FF). In r12c the placement's repair now
buffers 1,001 nets that break real limits (1,276 slew and 834 capacitance violations), which the
placer's passes had buffered before. The routed repair found hold at +6.9 ps, above its margin of
6 ps, and added nothing, where r11's had padded 491 buffers. In r12c the delay cells stand on
the ``clk_reg`` paths (865 cells for 179 paths, against 1,594) and the stream inputs (71 cells on
26 bits, against 927 on 116), and 915 cells on 807 hub scan paths between leaves.

Every port gets a BUFx2 at placement (940), and the repairs keep 935 of them in r12d, against 794
in r11, where the setup repair after the tree had taken 146 out. That includes the 604 scan ports: sign-off's electrical
check wants a buffer at every port that switches, and the scan ports switch in shift mode.

A run of sign-off's slack, electrical, clocks and sdc checks on r12c passed all four: setup
+30.4 ps at SS (``s_axis_tvalid`` to ``u_ingress.wake``), hold +6.7 ps at FF (between hub FIFO
entries), no slew, capacitance or fanout miss. The own checks then ran on its views. All passed,
with flat timing at +27.4 ps setup at SS and +7.0 ps hold at FF and idle power at 1.71%. One
figure moved below its budget: the top delivered ``clk_en`` to the tiles at 30.4 ps at FF, under
the tile's minimum of 31 ps taken from run r09. The minimum is now 24 ps (30.4 less 6), and the
tile and the top came out the same with it, to the last byte of the tile's GDS and the top's
netlist. That build also showed that the committed flow repeats r12c exactly. It also showed that
the route stage kept its old constraints when only the global route's SDC had changed, since the
stamps hashed each stage's database and not the SDC beside it. The stamps now hash both, and the
tile's final SDC carries the new minimum.

On r12d, sign-off's slack and electrical checks passed (setup +30.3 ps, hold +8.4 ps), and flat
timing gave +27.4 ps setup at SS and +5.9 ps hold at FF, with every input group delivered above
its minimum at FF (``jb_`` 45.6 ps, ``drain_addr`` 37.5, ``rst_core_n`` 30.3, ``clk_en`` 28.7).
r12d went to the clean sign-off of release 1.1 (run r13).

The worst setup path of r11
---------------------------

In r11, ``m_axis_tready`` to ``u_drain.buffer_count[1]`` was the worst path (+13.0 ps at SS in
sign-off) with five hold buffers at the capture pin. The hold path that needs delay there is the
same port path at FF. The budgets count from a reference register near the mean arrival, and the
capture register's clock stands at a different offset from that reference at each corner: in
r12d's routed database, with the flow's extraction, it arrives 77 ps before the reference at SS,
which costs setup, and 41 ps after it at FF, which costs hold on a path whose minimum input delay is
0. The repair now puts two HB1xp67 there (one HB3xp67 in r12c), where r11 put five buffers. The
path has +33.3 ps of setup at SS and +38.1 ps of hold at FF in that timing, and it is no longer the
worst.
The offset between the corners comes from the drain's gated branch of the tree against the
registers around the reference. We did not change the tree, so that offset remains.

Not done
--------

No trial lowered the hold margin of 6 ps, changed the tree, or planned repeaters by hand: the
count was met without them. Trials r12a and r12b were judged by their routed figures and
overflow only; sign-off's checks ran on r12c alone.
