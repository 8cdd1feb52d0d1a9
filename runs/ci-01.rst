..
   -----------------------------------------------------------------------------
   ci-01.rst : CI time with two lanes side by side
   -----------------------------------------------------------------------------

===================================
Run ci-01: CI in two lanes
===================================

The last landing's CI took 21 min 42 s with its checks one after the other,
and two unit benches were to be added. make ci now runs the benches, unit
benches and mutants in one lane and the flow checks in another, side by
side, because they share no target. .ci/run was run on a clean clone with
an empty HOME on this machine, twice, and once more on the commit that
added the mutant proofs. The first ran beside a sign-off run.

=======  =======  ===========  ==========  ==========  ===================
Part     Commit   Checks       Flow lane   Function    Wall time
                                           lane
=======  =======  ===========  ==========  ==========  ===================
ci-01a   bb2d838  23 passed    17 passed   6 passed    20 min 14 s
ci-01b   af900c1  23 passed    17 passed   6 passed    19 min 38 s
ci-01c   002aa53  23 passed    17 passed   6 passed    17 min 59 s
=======  =======  ===========  ==========  ==========  ===================

The function lane is the longer: mutants-top took 602 s, mutants-quad 296 s,
bench-quad 111 s, bench-top 109 s, rx-align-bench 42 s and crossing-bench 19
s in ci-01b. In the flow lane the early sign-off of both levels took 234 s.
