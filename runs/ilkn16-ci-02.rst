..
   -----------------------------------------------------------------------------
   ilkn16-ci-02.rst : CI of the derivative at the RTL freeze
   -----------------------------------------------------------------------------

========================================================
Run ilkn16-ci-02: CI of the derivative at the RTL freeze
========================================================

``.ci/run`` ran on a fresh clone of commit 6ac7558, on a newly booted
machine with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set,
while run ilkn16-signoff-02 laid out and signed off the quad beside it. It
passed 23 checks in 883 s (14 min 44 s)::

   17 passed, 0 failed      (flow lane)
   4 passed, 0 failed       (quad lane: bench-quad, rx-align-bench, crossing-bench, mutants-quad)
   2 passed, 0 failed       (top lane: bench-top, mutants-top)
   real 14m43.630s

The longest lane was again the top's: bench-top 154 s and mutants-top 729
s. The quad's placement shows 0 s because the top's synthesis, which reads
the quad's timing view, had already laid the quad out (synth-top, 183 s).

The figures of the function checks are given below.

=========================  ==================================  ==================================
Check                      ilkn16_quad                         ilkn16_top
=========================  ==================================  ==================================
Bench                      12 of 12 runs passed                12 of 12 runs passed
Coverage, lines            100% (295 of 295)                   99.84% (1,280 of 1,282)
Coverage, branches         99.05% (104 of 105)                 99.53% (427 of 429)
Mutants, all               30 of 30 (bar 26)                   29 of 30 (bar 26), 1 set aside
Mutants, control           20 of 20, 1 proved equivalent       19 of 20, 1 proved equivalent
=========================  ==================================  ==================================

The top's survivors are release 1.x's: the channel buffer's read enable
stuck at 1 (``sram_2p_128x64.sv`` line 15) and tx_cadence's switch strobe
stuck at 1 (``tx_cadence.sv`` line 167). Their equivalence proofs give no
answer and stand in signoff/pending. The mutant set aside, a clock
gate's test enable stuck at 0, touches scan mode only, and the sign-off
command sets such changes aside without proof and draws another. Not
covered: csr.sv lines 284 and 285 (the CRC24 error counter's saturation)
and the else branch of lane_counters.sv line 28, as in run ilkn16-ci-01.

``.ci/run`` was repeated in the same way on a fresh clone of commit
c912dc3, which changes only documents and run records since 6ac7558, while
``make release-1.1`` ran beside it. It passed the same 23 checks in 14 min
37 s, with the same coverage and mutant figures; the top's mutants again
took the longest, 730 s.

A third run, on a fresh clone of commit 3838da8 with nothing beside it,
passed the same 23 checks in 15 min 56 s (mutants-top 781 s).

A fourth run, on a fresh clone of commit fe8315d, which adds the strip
utilization target, passed the same 23 checks in 14 min 14 s.
