..
   -----------------------------------------------------------------------------
   ci-02.rst : CI with the patched design's benches in four lanes
   -----------------------------------------------------------------------------

=====================================
Run ci-02: CI with release 1.1 checks
=====================================

Release 1.1 adds four function checks of the patched design to CI: the
unit benches of rx_align and of the register crossing on the patched copy,
the top bench with coverage (``bench-top-eco``) and the mutants drawn on the
patched RTL (``mutants-top-eco``), whose draw also runs the bench's
lane_ahead run. The flow lane gains the early sign-off of the patched top
on its synthesized netlist (``early-top-eco``). The function checks were
one lane of 19 minutes, so ``make ci`` now runs four lanes side by side:
the quad's function checks, the top's, the patched top's, and the flow. Each
mutant run takes five cores.

.ci/run was run on a clean clone of commit b79da36 with an empty HOME
(ci-02a). A whole sign-off run with eight jobs (signoff-06) ran beside it
all the time, so its times are longer than CI's own.

=======  =======  ===========  ==========  ===========  ==========  ==========  =================
Part     Commit   Checks       Flow lane   Quad lane    Top lane    ECO lane    Wall time
=======  =======  ===========  ==========  ===========  ==========  ==========  =================
ci-02a   b79da36  28 passed    18 passed   4 passed     2 passed    4 passed    29 min 16 s
ci-02b   87efcd2  28 passed    18 passed   4 passed     2 passed    4 passed    13 min 0 s
ci-02c   e276aa8  28 passed    18 passed   4 passed     2 passed    4 passed    13 min 9 s
=======  =======  ===========  ==========  ===========  ==========  ==========  =================

The longest lane was the top's: bench-top 264 s and mutants-top 1,370 s.
The patched top's took mutants-top-eco 1,320 s, bench-top-eco 305 s,
crossing-bench-eco 73 s and rx-align-bench-eco 58 s, and the flow
lane about 20 minutes, of which the early sign-off of the three
configurations took 831 s. The crossing bench of the patched design fails
at hclk 1.1 ns, which signoff/pending lists as a miss, and passes at 4.0
and 9.3 ns.

ci-02b ran .ci/run again, on a clean clone of commit 87efcd2 with an empty
HOME, on another machine of 15 cores and after the release run had ended.
Only unit bench builds of up to four threads ran beside it, for part of the
time. Its longest lane was the patched top's, in which mutants-top-eco took
641 s and bench-top-eco 86 s. mutants-top took 599 s and mutants-quad
246 s. The checks of the flow lane took 352 s in all, of which the early
sign-off of the three configurations took 230 s.

ci-02c ran .ci/run the same way on a clean clone of commit e276aa8, which
adds the model of LANE_AHEAD and three cases to the patched rx_align bench
(run bench-05), with nothing beside it. rx-align-bench-eco took 36 s with
25 cases, mutants-top-eco 646 s and mutants-top 603 s.
