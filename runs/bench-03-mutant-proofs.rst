..
   -----------------------------------------------------------------------------
   bench-03-mutant-proofs.rst : equivalence proofs of the surviving mutants
   -----------------------------------------------------------------------------

======================================
Run bench-03: proofs of the survivors
======================================

Three of the top's 30 drawn mutants survive the testbench, and the
testbench document argued that none of them can change an output. A test at
the ports cannot catch a mutant that changes no output, so each argument was
put to eqcheck instead. ``make mutant-proofs`` applies each mutant as a
patch (``tests/cases/mutants``) to a copy of its unit, synthesizes the copy
and proves it against a reference of the unit's RTL, from a one-cycle reset,
with registers free to differ inside. The mutant of the channel buffer's
read enable is proved on ``sched_buf``, which holds the scheduler and the
first macro's model and leaves the other three words and the sideband free.
Its memory starts alike in both designs (``unset_registers: coupled``),
because the model has no reset.

The check was seen to fail on a bad input. A control mutant of the same
line of rx_framing changes the lock count, and run as a survivor it
failed::

   mutant proof rx_framing_76_control: FAIL, Verdict: NOT-EQUIVALENT (exit 1, expected 0)

The control stays in the target, which requires eqcheck to find that
difference. The target's run gave::

   mutant proof rx_framing_76: PASS, Verdict: EQUIVALENT (exit 0)
   mutant proof rx_framing_76_control: PASS, Verdict: NOT-EQUIVALENT (exit 1)
   mutant proof tx_cadence_167: FAIL, Verdict: INCONCLUSIVE (exit 2, expected 0)
   mutant proof sram_2p_128x64_15: FAIL, Verdict: INCONCLUSIVE (exit 2, expected 0)

The results are given in the table below, from ``make -k -j4 mutant-proofs``
on the working tree of the commit that adds it, four threads a proof.

=========================  ===========  ========  ======================================
Proof                      Cells        Time      Outcome
=========================  ===========  ========  ======================================
rx_framing_76              255          1 s       equivalent, certificate accepted
rx_framing_76_control      253          1 s       not equivalent, as required
tx_cadence_167             548          10 min    no answer: no relation found between
                                                  the two designs' lanes_on registers
sram_2p_128x64_15          24,101       14 min    no answer: no relation found between
                                                  the two designs' read data registers
=========================  ===========  ========  ======================================

The set-up came from three earlier attempts in a scratch folder, with the
same tools. Mutants written from the testbench document's wording changed
more than the drawn ones (the read enable of all four macros, and all three
registers under ``switched``), so the patches were redrawn from the sign-off
command's list of mutants, which names the exact pin and register. A proof
on chan_buf and tx_sched with all four memories (94,546 cells) used its
whole 30-minute budget without an answer and reported that the memories
have no reset, so the wrapper was cut to the first macro with the other
words free, and the memory was coupled. The rx_framing mutant was proved in
every form it was tried in, and the other two gave no answer in every form.

Only the mutant of rx_framing is proved. For the other two, eqcheck pairs
the registers that the mutant changes and finds that they differ, but no
run in its search shows a difference at a port, and it finds no invariant
that ties them, so it stops without an answer. An undecided proof is not a
pass. Both proofs stay in the target as misses, and their arguments in the
testbench document stay unproved. Neither search reached its budget of 30
minutes; each ended by itself.
