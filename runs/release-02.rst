..
   -----------------------------------------------------------------------------
   release-02.rst : release 1.1, the LANE_AHEAD ECO, from a clean checkout
   -----------------------------------------------------------------------------

=====================================
Run release-02: release 1.1
=====================================

A fresh clone of commit 21599d5 was built from an empty build folder by
``make signoff-eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. The target
laid out release 1.0 to GDS, signed off the quad with the release bars,
applied the LANE_AHEAD ECO to release 1.0's routed top, signed off the
ECO's top with the release bars, ran the project's own checks on the ECO's
netlist and built the hand-off of 1.1. The whole target took 56 min 48 s,
with the phases given in the table below.

===========================================  ==========
Phase                                        Time
===========================================  ==========
quad synthesis and layout to GDS             1 min
quad sign-off (ilkn_quad.toml)               12 min
top synthesis and layout of release 1.0      3 min
ECO: patched synthesis, patch stage, views   5 min
ECO top sign-off (ilkn_top_eco.toml)         34 min
own checks and hand-off of 1.1               2 min
===========================================  ==========

Two earlier starts of this run did not finish. The first, on commit
39a1b01, ended when its machine was replaced, after the quad's sign-off had
passed with the release bars. The second, on commit 2d7e640, was stopped
during the quad's sign-off, because the project's own rows in
signoff/pending still had keys with a colon, which the requirements keep
for the sign-off command's checks. Commit 21599d5 keys them as NAME/CASE.
The crossing bench was then seen to fail with its row removed, and the
rx_align bench's list check with a passing case listed, and both passed
with the list as committed.

Release 1.0 was rebuilt unchanged. The final DEF of each level is
byte-identical to that of runs signoff-05 and release-01 (quad MD5
3fe6539844d02e972439ce2407654150, top 597c2611fa5cccdfc9553b0857cc0e5b),
and the ECO's final DEF to that of runs eco-02 and signoff-06 (MD5
6a32da7a2b80b57bff8cbdaaf43ebe72). The build ran on a machine other than
the one of those runs, at the same thread counts. The commits after b79da36,
whose ECO signoff-06 signed off, change run records, documents, the tool
notes and the layout picture's script, and the keys of the project's own
rows in signoff/pending with the two lines that read them, and they add the
two rows of the undecided mutant proofs.

signoff/pending held three rows of the project's own checks (the crossing
bench of 1.1 at hclk 1.1 ns, review finding E8, and the two undecided
mutant proofs of run bench-03) and none of a sign-off check. The record
check compared each level's main figures with ``runs/signoff.csv`` (run
signoff-05 for the quad, signoff-06 for the ECO's top), within 2%. The
verdict lines were::

   SIGNOFF PASS ilkn_quad: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ilkn_top_eco: 31 passed; not applicable: antenna, rebuilt,
   faults

The checks of the ECO's top that bear on the ECO, with the time at which
each ended, were::

   PASS  frozen       7 of 7 items passed, 303 s
           note: clock_tree: frozen.except allows 60 changes
   PASS  equiv        6 of 6 items passed, 303 s
   PASS  bench        16 of 16 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 579 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  mutants      2 of 2 items passed, 2009 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

The main figures are given in the table below. They equal those of runs
signoff-05 (quad) and signoff-06 (ECO top).

=====================  ==============  ==============
Figure                 ilkn_quad       ilkn_top_eco
=====================  ==============  ==============
Setup slack            +123.6 ps       +6.7 ps
Hold slack             +17.8 ps        +14.4 ps
Static IR drop         0.43%           1.78%
Power                  27.1 mW         157.1 mW
Synthesized cells      17,914          34,469
Lines, branches        100%, 99.05%    99.84%, 99.53%
Mutants caught         100%            96.7% (90% in control logic)
Cells added            n/a             688 (goal 800)
Cells moved, removed   n/a             0, 0
Cells resized          n/a             10
Nets routed again      n/a             3,570 (goal 4,500)
DRC, router            0, 0            0, 0
=====================  ==============  ==============

The three mutants that survive at the top are those of release 1.0
(channel buffer read enable, tx_cadence line 167, rx_framing line 76).

The project's own checks on the ECO's netlist followed::

   check-cells-eco              PASS     1s
   scan-shift-eco               PASS    13s
   xcheck-eco                   PASS     4s
   flat-timing-eco              PASS    29s
   4 passed, 0 failed

The scan shift ran 3,306 cycles through all 17 chains of the ECO's top,
with chain 14 at 1,637 flip-flops (the 56 new ones included), and the
four-state check found the 8 control outputs known from the end of reset
for 12,000 cycles. Flat timing of the ECO's top with the four quads gave
these worst slacks in ps::

   mode   corner  setup_wns  hold_wns  setup quad_top  setup top_quad
   func   slow         5.4      39.4            11.9             5.4
   func   fast       274.5      15.1           306.1           387.5
   shift  slow      2468.6      39.4          3238.6          2866.2
   shift  fast      3177.0      15.1          3570.3          3369.2

The hand-off of 1.1 in ``build/handoff_eco`` holds the quad's views of
release 1.0 and the ECO top's. Every standalone SDC was read back and
compared with the project's, and every netlist was checked against the
approved list::

   handoff_sdc: PASS, 2348 ports with the project's times, worst setup 5.3 ps, hold 39.4 ps
   check_cells: build/handoff_eco/ilkn_top/ilkn_top.v (top ilkn_top)
     standard cells      64594
     SLVT cells           8102   12.5%  (cap 28.0%)
   check_cells: PASS
   release  1.1
   commit   21599d5
   built    2026-12-21T03:23Z

The first line is the top's func mode at SS. The standalone copy reads 0.1
ps below the project's SDC in the same session (5.4 ps), the reconvergence
credit that the integration notes describe. The quad's views other than its GDS have the
checksums of release 1.0 (run release-01). The checksums of the top's
views, from the hand-off's ``SHA256SUMS``, are given below. The GDS carries
the date of its streaming, so only the other views repeat from one build to
the next::

   2e058767770323aeea8c4a506500d73e3edf6fceb0d374314b2ba4d342312f5c  ./ilkn_top/ilkn_top.gds
   2a92df7ba973e1bc9ea24616a964bc47b58face2945db9d561bb0bad59d5b289  ./ilkn_top/ilkn_top.lef
   56ffbe4386ed39459413e1e11b90e197a9453f16837391a48e99497ae38db860  ./ilkn_top/ilkn_top.spef
   627a59eaa9757fc359d0655f1535a9f16c7e9a80f732a0ad35cb1e7bc063894f  ./ilkn_top/ilkn_top.v
   db3c9acfaf95278c659913141355a670d868dce6d7ef7998e9df644875fc00a1  ./ilkn_top/ilkn_top_fast.lib
   eaea39d5ef48cc393c51d642777056c7a9e86cf2e3a8008f8b225404a6bd0c7a  ./ilkn_top/ilkn_top_slow.lib
   04caa74ca22ec0c767ce522417d64646fe98aa59b920d77c03a390a1802a4695  ./ilkn_top/ilkn_top_typical.lib

Nothing failed and no check was skipped. The checks marked not applicable
have nothing to judge here: no antenna rules in the kit, no committed view
to compare with a rebuilt one and no fault entry, and at the quad no frozen
database and no hardened block below it. The release target does not run
the benches that CI runs on the patched copy (the rx_align and crossing
unit benches, run ci-02b), nor the lane_ahead run of the top bench outside
the mutants check, since a release's bench check leaves extra benches out.
The figures that rest on the SRAMs' abstract and typical-only views (paths
that touch the channel buffer macros, power and IR drop) are estimates.

Commit e97f616, made after this run, adds a model of LANE_AHEAD and three
cases to the rx_align unit bench of the patched copy (run bench-05). It
changes neither the design nor the top bench that this run's sign-off ran,
and the patched copy's RTL and top bench files are byte-identical before
and after it.
