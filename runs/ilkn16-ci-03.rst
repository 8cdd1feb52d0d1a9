..
   -----------------------------------------------------------------------------
   ilkn16-ci-03.rst : CI of the derivative with its closure
   -----------------------------------------------------------------------------

===================================================
Run ilkn16-ci-03: CI of the derivative at closure
===================================================

``.ci/run`` ran on a fresh clone of commit 16937a0, which holds the
closure's flow, the counter bench, the short_groups run and the mutant
proofs, with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set. The
sign-off of run ilkn16-signoff-03 ran beside it on ten cores, so the
machine carried a load of about 24 on its 15 cores. It passed 24 checks in
1,176 s (19 min 36 s)::

   17 passed, 0 failed      (flow lane)
   5 passed, 0 failed       (quad lane: bench-quad, rx-align-bench, crossing-bench, counter-bench, mutants-quad)
   2 passed, 0 failed       (top lane: bench-top, mutants-top)
   real 19m36.471s

The counter bench is the new check (14 s). The longest lane was the top's:
bench-top 191 s and mutants-top 985 s, against 154 s and 729 s in run
ilkn16-ci-02. Each mutant of the top now also runs short_groups, the extra
bench's new run, which takes about twice the time of lane_ahead. The top's
synthesis took 263 s, against 183 s.

The figures of the function checks are given below. They equal those of
run ilkn16-ci-02.

=========================  ==================================  ==================================
Check                      ilkn16_quad                         ilkn16_top
=========================  ==================================  ==================================
Bench                      12 of 12 runs passed                12 of 12 runs and the extra bench's
                                                               two passed
Coverage, lines            100%                                99.84%
Coverage, branches         99.05%                              99.53%
Mutants, all               30 of 30                            29 of 30
Mutants, control           20 of 20                            19 of 20
=========================  ==================================  ==================================

The top's two survivors are those proved to change no output in run
bench-06. The coverage check still lists csr.sv lines 284 and 285 and the
else branch of lane_counters.sv line 28, whose saturation the counter
bench tests outside the sign-off's benches.

``.ci/run`` was repeated in the same way on a fresh clone of commit 499a325,
the commit of release 2.0, with nothing else running. It passed the same 24
checks in 873 s (14 min 33 s), with bench-top 177 s, mutants-top 696 s,
mutants-quad 457 s and the top's synthesis 240 s.
