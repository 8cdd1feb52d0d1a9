..
   -----------------------------------------------------------------------------
   signoff-06.rst : whole sign-off of the LANE_AHEAD ECO's top
   -----------------------------------------------------------------------------

========================================
Run signoff-06: the ECO's top signed off
========================================

``signoff run signoff/ilkn_top_eco.toml -j 8 --record`` ran on the build of
run eco-02 (commit b79da36), whose quad is release 1.0's and whose quad run
was release-01's. The configuration includes the top's locked limits,
starts its [frozen] table from release 1.0's routed top, and carries the
ECO's goals. Its verdict::

   PASS  frozen       7 of 7 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  drc          3 of 3 items passed, 3124 s
   PASS  mutants      2 of 2 items passed, 3161 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree, the last with the 60 changes that its exceptions allow (the 56
new flip-flops as sinks and the 4 copies of leaf buffers). equiv proved the
ECO's netlist equal to the synthesis of the patched RTL, and rtl to the
patched RTL itself. The mutants drawn on the patched RTL were caught 29 of
30 and 18 of 20 in control logic. The survivors are release 1.0's three
(sram_2p_128x64.sv:15, tx_cadence.sv:167 and rx_framing.sv:76), and no
mutant fell in the new logic. The bench's lane_ahead run, an extra bench of
the configuration, ran in the mutants check.

The table below compares the ECO's figures with release 1.0's (run
release-01).

========================  ===========  ===========
Figure                    Release 1.0  signoff-06
========================  ===========  ===========
setup slack, SS           +11.2 ps     +6.7 ps
hold slack, FF            +14.4 ps     +14.4 ps
IR drop                   1.78%        1.78%
power                     156.9 mW     157.1 mW
synthesized cells         34,764       34,469
cells added               n/a          688
cells moved, removed      n/a          0, 0
cells resized             n/a          10
nets rerouted             n/a          3,570
coverage, lines           99.84%       99.84%
coverage, branches        99.52%       99.53%
mutants caught            96.7%        96.7%
========================  ===========  ===========

The setup slack fell by 4.5 ps on the framer's paths into quad 3, which the
router's detours around the new wires lengthened (run eco-02). The figures
were written to runs/signoff.csv for the release run.
