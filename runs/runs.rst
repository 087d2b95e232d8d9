Runs
====

One row a run that reached a stage worth recording. Slack figures are the flow's own reports at
the stage named (setup at SS with maximum RC, hold at FF with minimum RC, 5% OCV and the
specification's uncertainties); sign-off figures are marked as such. Overflow is global-route
overflow in tracks, DRC the router's violations after detailed routing.

===== ============= ================= ========= ========= ========= ========== ===== ==================
Run   Level         Stage reached     WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Cells (area)
===== ============= ================= ========= ========= ========= ========== ===== ==================
r01   nfp_tile      synthesis         \-        \-        \-        \-         \-    24,670
r02   nfp_tile      detailed place    0 (+20)   0         \-        \-         \-    25,608 (60.6%)
r02   nfp_top       detailed place    -28.1     -28.1     \-        \-         \-    27,719
r03   nfp_tile      routed, GDS       0 (+17.6) 0         +5.6      303        0     28,264 (64.6%)
r04   nfp_top       routed, GDS       0 (+31.1) 0         +7.5      0          0     see r04
r05   nfp_tile      routed, GDS       0 (+21.8) 0         +5.2      261        0     28,276 (65.1%)
r05   nfp_top       routed, GDS       0 (+10.1) 0         +10.0     0          0     47,049
r07   nfp_tile      sign-off, PASS    0 (+32.7) 0         +6.1      218        0     28,853 (66.0%)
r07   nfp_top       sign-off          0 (+26.4) 0         +7.8      2          0     46,303
r09   nfp_tile      routed, trials    0 (+25.2) 0         +8.3      0          0     27,907 (64.4%)
r09   nfp_top       routed, trials    0 (+23.5) 0         +9.5      2          0     40,900
r10   nfp_tile      sign-off, PASS    0 (+30.4) 0         +7.6      0          0     27,907
r10   nfp_top       sign-off, OPEN    0 (+24.3) 0         +9.3      2          0     40,880
r11   nfp_tile      sign-off, PASS    0 (+33.0) 0         +7.6      0          0     27,900
r11   nfp_top       sign-off, OPEN    0 (+13.0) 0         +9.5      17         0     40,487
r12   nfp_top       routed, trials    0 (+35.9) 0         +8.3      8          0     31,448
r13   nfp_tile      sign-off, PASS    0 (+33.0) 0         +7.6      0          0     27,900
r13   nfp_top       sign-off, OPEN    0 (+30.3) 0         +8.4      8          0     31,448
r15   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r15   nfp_top       sign-off, OPEN    0 (+45.0) 0         +10.4     3          0     32,133
r16   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r16   nfp_top       ECO, sign-off     0 (+45.0) 0         +10.4     3          0     32,133
r17   nfp_top       routed, trials    0 (+27.2) 0         +3.7      0          0     30,919
r18   nfp_tile_1100 routed, trials    0 (+19.7) 0         +8.2      0          0     28,392
r18   nfp_top_1100  routed, trials    0 (+28.9) 0         +8.7      0          0     30,916
r19   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r19   nfp_top       ECO, sign-off     0 (+45.0) 0         +10.4     3          0     32,133
r19   nfp_tile_1100 sign-off, OPEN    0 (+24.5) 0         +8.2      0          0     28,392
r19   nfp_top_1100  sign-off, OPEN    0 (+25.9) 0         +9.4      0          0     30,916
r20   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r20   nfp_top       ECO, sign-off     0 (+45.0) 0         +10.4     3          0     32,133
r20   nfp_tile_1100 sign-off, PASS    0 (+24.5) 0         +8.2      0          0     28,392
r20   nfp_top_1100  sign-off, OPEN    0 (+25.9) 0         +9.4      0          0     30,916
r21   nfp_tile_1100 routed, GDS       0 (+19.1) 0         +7.4      1          0     28,043 (64.7%)
r21   nfp_top_1100  routed, GDS       0 (+19.7) 0         +8.3      0          0     30,684
r22   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r22   nfp_top       ECO, sign-off     0 (+45.0) 0         +10.4     3          0     32,133
r22   nfp_tile_1100 sign-off, PASS    0 (+22.9) 0         +6.7      1          0     28,043
r22   nfp_top_1100  sign-off, OPEN    0 (+26.9) 0         +5.5      0          0     30,684
r23   nfp_tile      sign-off, PASS    0 (+35.0) 0         +7.5      1          0     28,013
r23   nfp_top       sign-off, OPEN    0 (+76.9) 0         +9.3      1          0     32,013
r23   nfp_tile_1100 sign-off, PASS    0 (+22.9) 0         +6.7      1          0     28,043
r23   nfp_top_1100  ECO, sign-off     0 (+19.4) 0         +5.5      0          0     31,245
===== ============= ================= ========= ========= ========= ========== ===== ==================

A positive figure in brackets is the worst slack where no path fails.

Rows r07, r10, r11, r13, r15 and r16 are sign-off's own figures on extracted parasitics, one corner a session. Rows r09
are the flow's final reports of the last trial, which the clean build of r10 repeated exactly (the
same figures at 4 and at 8 threads). Row r12 is the routed repair's figure of trial r12d, which the
clean build of r13 repeated cell for cell. Row r16 of the top is revision 2, the ECO on the base
of r15, whose overflow it keeps. Row r17 gives sign-off's partial runs on the trial
build, which release 1.2 does not carry. Rows r18 are the flow's final reports of the last trial of each
1.1 GHz level, which the clean build of r19 repeated byte for byte, and rows r19 are sign-off's
figures of that build; its 1.0 GHz levels are release 1.2's, byte for byte. Rows r20 are the clean build
of release 1.3.1, whose layouts are r19's byte for byte; only the testbench changed. Rows r21 are the
flow's final reports of the trials that release 1.4 carries (tile trial d, top trial m), which the
clean build of r22 repeated; rows r22 are sign-off's figures of that build, whose 1.0 GHz levels are
release 1.2's, byte for byte. Rows r23 are sign-off's figures of the clean build of revision 3, whose tiles are
r22's; its 1.1 GHz top is the routed top after the metal-only ECO on one tile input (OPEN on the
mutant score alone).

RTL freeze
----------

The RTL is frozen from the commit that keeps the hub's clock on for the end-of-sweep clear (run
r06). Coverage runs in CI from then on. A later RTL change needs a reason from a report, a review
finding or a failing test, and names it in its record.

Revision 2 changes one line of the frozen RTL, the ``ID`` value of the register block, as the
macro's second revision. It is made from the base of revision 1 (run r15) by a metal-only ECO
(run r16). The scripts that made it run at commit c18afa2.

Revision 3 changes the register crossing (run r23). The reason of the crossing's constraints, that
the data is held for the whole handshake, was untrue across a reset: the compute reset cleared the
held read data and the register reset the request fields while the other side could still sample
them. The bench's crossing watch fails on the earlier RTL.
