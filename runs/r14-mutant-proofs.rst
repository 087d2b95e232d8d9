r14: proofs of three mutant survivors at module scope
=====================================================

The top's sign-off leaves five mutant survivors. Three of them were believed to change nothing at
the ports, but the command's own proof did not decide at the top's size. We proved each of these
against the original RTL at the module that holds the mutation, from reset and over every input
sequence at that module's ports. The RTL, the testbench and the sign-off limits are unchanged.

Why each should change nothing. In the candidate FIFO (survivor 6) entry 4 no longer loads during
reset, but an entry is read only after a push has written it, so its value after reset is never
used. In the ingress (survivor 8) the record buffer fills one beat a cycle, so it was not empty the
cycle before it became full, and ``wake``, registered from that, is 1 whenever ``record_ready`` is.
In the tile (survivor 21) a pair's slot counts from 0 to 1 at two slots and every stage of the slot
chain is loaded from it during the reset, so bit 1 of the force slot is always 0.

The equivalence tool was tried first, with the original as golden and the mutant lowered to gate
cells, from the same 24-cycle reset. It gave no proof: on the ingress and on the tile it ended
without an answer after 324 s and 502 s, and at hub scope it reported a difference in a run whose
reset is pulsed for one or two cycles (section Mutant survivors of the tool notes). The model
checker stands in for that reason, with property-directed reachability on a miter of the two
designs (section Mutant survivor proofs of the check notes gives the set-up). Clock gates are
enables on the one clock, both copies power up in one arbitrary state, the reset is held for the
specification's 24 cycles and then released, and ``scan_en`` is 0.

.. code-block:: text

   PASS mutant-proof survivor 6: equivalent (SymbiYosys, abc pdr, 36 s)
   PASS mutant-proof survivor 8: equivalent (SymbiYosys, abc pdr, 324 s)
   PASS mutant-proof survivor 21: equivalent (SymbiYosys, abc pdr, 1 s)

======== ================ ===================================================== ========= ======
Survivor Module           What is compared                                      Result    Time
======== ================ ===================================================== ========= ======
6        nfp_cand_fifo    all outputs, the head word while ``not_empty``;       proved    36 s
                          pops only while not empty
8        nfp_ingress      all outputs, the bus fields while ``bus_valid``       proved    324 s
21       nfp_tile         the original alone: ``force_add`` never with bit 1    proved    1 s
                          of ``force_slot`` after the reset
6        nfp_hub          all outputs, the SRAM pins, shared read data          stopped   17 min
======== ================ ===================================================== ========= ======

Two proofs do not hold with every output compared in every cycle. For survivor 8 the model checker
found a run in which the ingress powers up with a full record buffer and ``wake`` at 0, so in the
first reset cycle the mutant starts an issue and loads ``record_kind``, which has no reset. After
the reset ``bus_kind`` differs while ``bus_valid`` is 0. The proof therefore compares the bus
fields only with ``bus_valid``, and the hubs and tiles were read to sample them only with their
valid, which was not proved. For survivor 6 the FIFO alone shows entry 4 at its head while it is
empty, so that proof assumes the list manager's rule of popping only a non-empty FIFO and compares
the head only while ``not_empty`` is 1. The same mutant at hub scope, where that rule holds by
construction, was stopped undecided after 17 minutes at frame 4. There the equivalence tool found
a difference under reset pulses shorter than the minimum, which the model checker's runs exclude.

The check was seen to fail. ``make check-mutant-proofs-negative`` runs mutant 5 (the drain's
``gap`` counter, at ``nfp_drain``) and mutant 96 (the FIFO's ``push`` stuck at 0, at
``nfp_cand_fifo``), both caught by the testbench. Both end with a counterexample, after 164 s and 4 s, and the target
exits with an error.

.. code-block:: text

   FAIL mutant-proof survivor 5: not equivalent, counterexample trace of 303 steps ... (SymbiYosys,
     abc pdr, 164 s)
   FAIL mutant-proof survivor 96: not equivalent, counterexample trace of 53 steps ... (SymbiYosys,
     abc pdr, 4 s)

In a clean clone of commit 583e1de, ``make check-mutant-proofs`` passed again in 5.0 minutes
(survivor 6 in 44 s, 8 in 296 s, 21 in 1 s).

Not proved: survivor 6 at hub scope, and anything about resets shorter than 24 cycles, scan mode,
or the qualified outputs beyond the module's ports. Survivors 7 and 10 were not attempted.
