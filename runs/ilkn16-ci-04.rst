..
   -----------------------------------------------------------------------------
   ilkn16-ci-04.rst : CI of the mended RTL and its new tests
   -----------------------------------------------------------------------------

======================================
Run ilkn16-ci-04: CI of the mended RTL
======================================

``.ci/run`` ran on a fresh clone of commit b39a227, which holds the six RTL
mends, their tests, the ECO's wire repeaters and the records of runs
bench-07 and ilkn16-signoff-04, with an empty HOME and only PATH,
FLOW_HOME and PYTHON_EXE set, and nothing else running on the machine. It
passed 25 checks in 567 s (9 min 27 s)::

   17 passed, 0 failed      (flow lane)
   6 passed, 0 failed       (quad lane: bench-quad, rx-align-bench, crossing-bench, csr-answer-check, counter-bench, mutants-quad)
   2 passed, 0 failed       (top lane: bench-top, mutants-top)

csr-answer-check is the new check (under a second). The crossing bench
took 21 s with its reset pairs, answering edges and 24 power-up runs, the
rx_align bench 23 s with its 35 cases, and the top's mutants 510 s, the
longest lane. The figures of the function checks are given below.

=========================  ==================================  ==================================
Check                      ilkn16_quad                         ilkn16_top
=========================  ==================================  ==================================
Bench                      12 of 12 runs passed                12 of 12 runs and the extra bench's
                                                               three passed
Coverage, lines            100%                                99.85%
Coverage, branches         99.05%                              99.54%
Mutants, all               30 of 30                            28 of 30
Mutants, control           20 of 20                            19 of 20
=========================  ==================================  ==================================

The top's survivors are those of run ilkn16-signoff-04:
``sram_2p_128x64.sv:15`` and ``tx_cadence.sv:167``, proved in run bench-06,
and ``ahb_slave.sv:101``, which ``make mutant-xcheck`` answers outside CI.
The run was repeated alone on commit 6b35497, which adds the crossing
bench's shared timing task (commit 4d07814), the README and the CI record:
25 checks passed in 600 s, with crossing-bench at 20 s and mutants-top at
544 s. It was not repeated beside a sign-off.
