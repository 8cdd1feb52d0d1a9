..
   -----------------------------------------------------------------------------
   ilkn16-ci-05.rst : CI with the receive-word condition of reset_core
   -----------------------------------------------------------------------------

============================================================
Run ilkn16-ci-05: CI with the new reset moment of reset_core
============================================================

``.ci/run`` ran on a fresh clone of commit 7768a40, which changes only the
top testbench's reset_core run (run bench-08), with an empty HOME and only
PATH, FLOW_HOME and PYTHON_EXE set, and nothing else running on the
machine. It passed 25 checks in 639 s (10 min 39 s)::

   17 passed, 0 failed      (flow lane)
   6 passed, 0 failed       (quad lane)
   2 passed, 0 failed       (top lane: bench-top 69 s, mutants-top 570 s)

The figures of the top's function checks are given in the table below,
with those of run ilkn16-ci-04 for comparison.

=========================  ==================================  ==================================
Check                      ilkn16-ci-05 (7768a40)              ilkn16-ci-04 (b39a227)
=========================  ==================================  ==================================
Bench                      12 of 12 runs and the extra         same
                           bench's three passed
Coverage, lines            99.85% (1,291 of 1,293)             99.85%
Coverage, branches         99.54% (430 of 432)                 99.54%
Mutants, all               28 of 30                            28 of 30
Mutants, control           19 of 20                            19 of 20
Payload per lane           11,555 Mb/s (184,875 Mb/s)          same
Latency tx / rx / spread   12 / 14 / 0                         same
=========================  ==================================  ==================================

The top's survivors are unchanged: ``ahb_slave.sv:101``, which
``make mutant-xcheck`` answers outside CI, and ``sram_2p_128x64.sv:15`` and
``tx_cadence.sv:167``, proved in run bench-06. The lost reset of
``us_rx_valid`` is not among the draw's mutants, so CI does not run it;
its failure is given in run bench-08.

The run was repeated alone on a fresh clone of commit f68763a, which adds
only the records of runs bench-08 and ilkn16-ci-05 and the README's
changes: 25 checks passed in 658 s, with bench-top at 72 s and mutants-top
at 586 s.
