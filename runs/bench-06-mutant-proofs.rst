..
   -----------------------------------------------------------------------------
   bench-06-mutant-proofs.rst : proofs of the survivors with their relation
   -----------------------------------------------------------------------------

=====================================================
Run bench-06: proofs of the survivors with a relation
=====================================================

Two mutants of the derivative's top survive the testbench: the read enable
of the first channel buffer macro tied high (``sram_2p_128x64.sv:15``) and
the lane count of tx_cadence taken at every edge instead of at the switch
(``tx_cadence.sv:167``). In run bench-03 the equivalence checker compared
each mutant with its unit's RTL from reset and gave no answer, because it
found no relation between the registers that the mutant changes. Those
registers do differ in some cycles, and only a condition on other registers
shows that no output reads them then.

This run gives the checker that condition as a hint file for each proof
(``tools/mutant_hints``), written from the argument of the testbench
document, section 5. The checker believes nothing in a hint file: the
relation must hold after the reset, be kept by every edge and give equal
outputs, and each pass ends in a certificate that a separate checker
accepts. The golden RTL is related to a word-level reference of the
mutated RTL by the hint file, and that reference to the mutant's netlist
by its synthesis stages. Units, patches, reset and sources are those of
run bench-03, on the 16-lane RTL.

The relations are given in the table below.

=====================  ===========================================================
Proof                  Relation
=====================  ===========================================================
sram_2p_128x64_15      The macro's read data agree in the cycle after an enabled
                       read (``issue_valid``) and the scheduler's copy in the
                       cycle after that (``read_valid``). All other registers,
                       the 8,192 memory bits among them, are paired by name
tx_cadence_167         The mutant's ``lanes_on`` equals ``sent_lanes`` from the
                       second edge after the diagnostic slot to the edge after
                       the switch, and the golden's ``lanes_on`` elsewhere.
                       Invariants of the golden carry it: pipe slots lie on the
                       phase's cadence, a diagnostic slot is followed by a sync
                       slot and a sync or scrambler state slot by no payload
                       slot, the word count fits the last slot drawn, and
                       ``sent_lanes`` differs from ``lanes_on`` only while the
                       first slot due is a sync slot six edges ahead or nearer
=====================  ===========================================================

A control mutant on the line of each survivor changes an output and stays
in the target, which requires the checker to find the difference with the
same hint file. The read enable control ties the enable low, and the lane
count control sets ``lanes_on`` to one lane at every edge. Each control
was also run once as a survivor, and failed::

   mutant proof tx_cadence_167_control: FAIL, Verdict: NOT-EQUIVALENT (exit 1, expected 0, 7 s)
   mutant proof sram_2p_128x64_15_control: FAIL, Verdict: NOT-EQUIVALENT (exit 1, expected 0, 46 s)

``make -k mutant-proofs`` ran one proof at a time with four threads, on the
working tree of commit f3739d6 with the hint files, and took 2 min 35 s::

   mutant proof rx_framing_76: PASS, Verdict: EQUIVALENT (exit 0, 2 s)
   mutant proof rx_framing_76_control: PASS, Verdict: NOT-EQUIVALENT (exit 1, 2 s)
   mutant proof tx_cadence_167: PASS, Verdict: EQUIVALENT (exit 0, 3 s)
   mutant proof tx_cadence_167_control: PASS, Verdict: NOT-EQUIVALENT (exit 1, 5 s)
   mutant proof sram_2p_128x64_15: PASS, Verdict: EQUIVALENT (exit 0, 91 s)
   mutant proof sram_2p_128x64_15_control: PASS, Verdict: NOT-EQUIVALENT (exit 1, 42 s)

An earlier run, before the script also required the verdict that fits the
exit code, gave the same outcomes in 3 min 12 s, with the read enable proof
at 110 s.

The results are given in the table below, with the checker's time and
the cells of the mutant's netlist. Each proof has a budget of 20 minutes.

=========================  ========  ========  ==================  ==================================
Proof                      Cells     Time      Run bench-03        Outcome
=========================  ========  ========  ==================  ==================================
rx_framing_76              255       2 s       equivalent, 1 s     equivalent, without hints
rx_framing_76_control      253       2 s       different, 1 s      different, as required
tx_cadence_167             602       3 s       no answer, 10 min   equivalent, relation proved
tx_cadence_167_control     597       5 s       not run             different, as required
sram_2p_128x64_15          24,101    91 s      no answer, 14 min   equivalent, relation proved
sram_2p_128x64_15_control  1,282     42 s      not run             different, as required
=========================  ========  ========  ==================  ==================================

The tx_cadence relation was reached in a scratch folder with the same
tools. The phase at each pipe position, first written as a subtraction
modulo 134, left the cadence lines undecided after four minutes, and as
intervals of the phase they prove in seconds. A first relation took the
first sync slot among the slots in the pipe, which a reset empties while
the phase still places slots there, and gave the mutant's count by an
``inv`` line. Its step could not show the next count within a budget of
15 minutes. The slots due by the phase and a ``map`` line for the count
closed it. The final relation with the ``map`` line written as an ``inv``
line gives no answer within one minute, with the golden's count still
among the open goals. With the lines of the phase bound, the filled
positions, the slot order, the word count, the switch strobe or the mask
count taken out, one group at a time, the proof gave no answer within a
budget of one minute. A hint file that maps the mutant's count to the
golden's gave no answer after 287 s (exit 2), and the proof failed. With
the checker missing, the rx_framing proof and its control fail with exit
127.

Both proofs pass, so their rows are taken off the pending list. What is
proved is the unit alone from a reset, as in run bench-03: tx_cadence with
all its inputs free, and for the read enable the scheduler with the first
macro, the other three words and the sideband free. The macro's memory is
taken to power up alike in both designs, as in run bench-03. The
tx_cadence hint file holds the derivative's sizes (16 lanes, a lead of 12
edges and the cadence of 25 slots in 134 cycles), so a change of these
needs a new file. Each control is found by the checker's own search after
its relation fails. A control whose effect waits for a mask switch would
not be found, because the first metaframe after a reset holds 2,048 words
(about 11,000 cycles), so the lane count control acts from the first edge
after the reset. The target runs outside CI.
