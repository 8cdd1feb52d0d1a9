..
   -----------------------------------------------------------------------------
   ilkn16-ci-01.rst : CI of the 16-lane derivative
   -----------------------------------------------------------------------------

======================================
Run ilkn16-ci-01: CI of the derivative
======================================

``.ci/run`` ran on a fresh clone of commit 971a790 with an empty HOME and
only PATH, FLOW_HOME and PYTHON_EXE set, while run ilkn16-signoff-02 laid
out and signed off the top beside it on the same machine. It passed 23
checks in 728 s (12 min 8 s)::

   17 passed, 0 failed      (flow lane)
   4 passed, 0 failed       (quad lane: bench-quad, rx-align-bench, crossing-bench, mutants-quad)
   2 passed, 0 failed       (top lane: bench-top, mutants-top)
   exit 0 after 728 s

CI now runs three lanes side by side, all of the derivative: the quad's
function checks, the top's, and the flow through the quad's placement with
its checks, equivalence, scan and reset checks and the early sign-off of
both levels. The longest lane is the top's, 728 s, of which the top's
mutants took 618 s. Release 1.x's benches are no longer in CI: releases 1.0
and 1.1 are built from their own commits, whose sources main no longer
changes, so a run on main would test nothing that a landing can change.

The figures of the function checks are given below.

=========================  ==================================  ==================================
Check                      ilkn16_quad                         ilkn16_top
=========================  ==================================  ==================================
Bench                      every run passed                    every run passed
Coverage, lines            100% (295 of 295)                   99.84% (1,280 of 1,282)
Coverage, branches         99.05% (104 of 105)                 99.53% (427 of 429)
Mutants, all               29 of 30 (bar 26)                   29 of 30 (bar 26)
Mutants, control           19 of 20 (bar 14)                   19 of 20 (bar 14)
=========================  ==================================  ==================================

The survivors are rx_framing.sv line 75 (tracking) and line 122
(expect_skip at position 1) in the quad, and the channel buffer's read
enable (sram_2p_128x64.sv line 15) and tx_cadence.sv line 167 (switched) at
the top. The two at the top are release 1.x's survivors, whose proofs stand
in signoff/pending as undecided. The two in the quad have no better test
yet. Not covered: csr.sv lines 284 and 285 and the else branch of
lane_counters.sv line 28.
