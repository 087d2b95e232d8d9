r07: whole sign-off of both levels on the frozen RTL
====================================================

``make signoff`` rebuilt both levels from synthesis to GDS (about three minutes each) and ran the
sign-off command on the tile and then on the top (66 minutes in all, 8 cores). The tile was run
again with ``--record`` to write its figures:

.. code-block:: text

   SIGNOFF PASS nfp_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

   SIGNOFF FAIL nfp_top (not signed off): 26 passed; failed: mutants, structure, levels, record

============================ ================== ==================
Figure                       nfp_tile           nfp_top
============================ ================== ==================
Setup slack at SS            +32.7 ps           +26.4 ps
Hold slack at FF             +6.1 ps            +7.8 ps
Clock latency, skew          242 ps, 17.0 ps    513 ps, 34.3 ps
Port-register skew           10.4 ps            20.7 ps
Clock slew at TT             27.4 ps            42.2 ps
Power (workload)             7.04 mW            139.2 mW, of which 129.9 mW
                                                in macros (tiles and SRAMs)
Static IR drop               0.15% (0.5%)       1.49% (1.5%)
Placed cells                 28,853             46,303 (416,415 on both levels)
DRC beyond stock rules       0                  0
============================ ================== ==================

The top's failures and what followed:

* ``structure``: the reserved bits 116 to 127 of a record beat are unread. They are now listed as
  allowed, with the reason, in the top's configuration.
* ``levels``: the tile's run of that pass said FAIL on ``record`` alone; the tile's recorded run
  now says PASS.
* ``record``: the top had no row yet.

* ``mutants``: 24 of 30 caught, listed in ``signoff/pending`` with the survivors' reasons.

A second whole run of the top with ``--record``, on the same layout (rebuilt byte for byte) and
with the tile's recorded PASS beside it, gave:

.. code-block:: text

   SIGNOFF OPEN nfp_top (not signed off): 28 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, faults, record

The top's IR drop of 1.49% leaves almost no margin to its share of 1.5%. It rose from 0.41% once
the tiles' own power was counted at the top (26.8 mW without it). A drop this close to the limit
is the first item to improve, by more M8 and M9 straps over the spine or more cut rows from M5 to
M8 (which the M6 width rule bounds at four rows today).

Not run in this pass: an ECO; the release run.
