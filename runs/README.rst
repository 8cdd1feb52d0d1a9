..
   -----------------------------------------------------------------------------
   README.rst : table of layout and synthesis runs
   -----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file. The table
below gives the figures of every run so far, at the slow corner (SS, 0.63 V,
100 C) in func mode with 5% derates and 30 ps setup uncertainty. Placement
runs use ideal clocks. From route-01 on, WNS and TNS are the layout's own
figures after extraction with propagated clocks, hold is at the fast corner
(FF), overflow is the global route's, and DRC counts the detailed router's
violations; the sign-off runs give the sign-off command's figures where the
row says so.

==========  =========  ========  ========  =========  ========  ========  =====  ===========
Run         Level      Stage     WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
==========  =========  ========  ========  =========  ========  ========  =====  ===========
synth-01    both       synth     n/a       n/a        n/a       n/a       n/a    see record
place-01    quad       3_place   +14.4     0          +10.9     0         n/a    5,557
place-01    top        3_place   -120.6    -1,487.8   +19.6     1         n/a    49,669
place-02    quad       3_place   +97.2     0          +2.2      0         n/a    3,899
place-02    top        3_place   +48.3     0          +19.7     0         n/a    37,249
place-03    quad       3_place   +65.0     0          +6.9      0         n/a    3,855
place-03    top        3_place   +36.4     0          +21.1     39        n/a    37,158
route-01    quad       final     +82.0     0          +9.7      0         0      3,968
route-01    top        5_route   n/a       n/a        n/a       2         1,311  37,099
route-02    top        final     +76.1     0          +8.0      0         0      37,763
signoff-01  quad       signoff   +92.2     0          +9.7      0         0      3,968
signoff-02  top        signoff   met       0          met       0         0      37,763
signoff-03  top        drc       +17.7     0          +10.0     0         458    37,518
signoff-04  quad       signoff   +115.7    0          +9.1      2         0      3,252
signoff-04  top        signoff   +64.6     0          +2.0      131       0      6,514
flat-01     both       flat      +57.7     0          -1.1      n/a       n/a    n/a
route-03    top        5_route   n/a       n/a        n/a       148, 0    n/a    n/a
place-04    quad       3_place   +86.0     0          +6.9      0         n/a    3,850
place-04    top        3_place   +30.2     0          +21.0     0         n/a    37,568
eco-01      quad       final     +113.7    0          +18.2     0         0      3,994
eco-01      top        final     +5.2      0          +15.1     0         0      38,462
bench-01    top        bench     n/a       n/a        n/a       n/a       n/a    n/a
bench-02    both       bench     n/a       n/a        n/a       n/a       n/a    n/a
signoff-05  quad       signoff   +123.6    0          +17.8     0         0      3,263
signoff-05  top        signoff   +11.2     0          +14.4     0         0      7,470
flat-02     both       flat      +5.7      0          +15.1     n/a       n/a    n/a
trial-01    both       partial   n/a       n/a        n/a       n/a       n/a    n/a
ci-01       both       ci        n/a       n/a        n/a       n/a       n/a    n/a
release-01  quad       signoff   +123.6    0          +17.8     0         0      3,263
release-01  top        signoff   +11.2     0          +14.4     0         0      7,470
bench-03    top        proof     n/a       n/a        n/a       n/a       n/a    n/a
eco-02      top        final     +5.4      0          +15.1     n/a       0      38,534
ci-02a      both       ci        n/a       n/a        n/a       n/a       n/a    n/a
ci-02b      both       ci        n/a       n/a        n/a       n/a       n/a    n/a
ci-02c      both       ci        n/a       n/a        n/a       n/a       n/a    n/a
signoff-06  top        signoff   +6.7      0          +14.4     n/a       0      7,542
bench-04    top        bench     n/a       n/a        n/a       n/a       n/a    n/a
release-02  quad       signoff   +123.6    0          +17.8     0         0      3,263
release-02  top        signoff   +6.7      0          +14.4     n/a       0      7,542
bench-05    top        bench     n/a       n/a        n/a       n/a       n/a    n/a
rebuild-01  both       layout    n/a       n/a        n/a       n/a       n/a    n/a
==========  =========  ========  ========  =========  ========  ========  =====  ===========

Area is the placed cell area without fillers, including the four quads at
the top. Overflow is from a global route made after placement to judge
routability. The DRC count of signoff-03 is the deck's, in the three rule
classes that stock blocks do not have. The rows of signoff-04 give the
sign-off command's slacks over both modes and every corner, the global
route's overflow before detailed routing, and the cell area of the level's
own cells (the quads and macros left out at the top).

The row of route-03 gives the global route's edges over capacity before and
after its changes. The rows of place-04 and eco-01 come from the layout of
commit ef2b651, which run signoff-05 signed off: place-04 after placement with
ideal clocks, eco-01 after the ECO stage on the extracted database. The
bench runs change no layout and give their figures in their records.

The rows of signoff-05 give the sign-off command's slacks over both modes
and every corner, as those of signoff-04 do, and flat-02 the flat timing of
that build. flat-01 gives the flat timing of the build of signoff-04, whose
hold miss of 1.1 ps led to the ECO stage.

trial-01 gathers the partial sign-off runs made on working builds before
run signoff-05, and ci-01 the CI runs with two lanes; their figures are in
their records.

The rows of release-01 give the sign-off command's figures of release 1.0,
made with the release bars on a clean checkout of commit 1a2eec2, as those
of signoff-05 do. Its layout is identical to that of signoff-05.

bench-03 gives the equivalence proofs of the three surviving mutants, which
change no layout; its outcomes are in its record.

The row of eco-02 gives the layout's own figures of the LANE_AHEAD ECO on
the routed top of release 1.0, after its last stage, as those of eco-01 do;
its area is the top's placed cell area with the quads. ci-02a is the CI run
with four lanes that added the patched design's benches, and ci-02b and
ci-02c are the same CI on later commits with no sign-off run beside it.
signoff-06 gives the sign-off command's figures of the ECO's top, as
signoff-05 does for the released top.

bench-04 gives the tests of LANE_AHEAD on the patched design and their
failures on release 1.0. The rows of release-02 give the sign-off command's
figures of release 1.1, made with the release bars on a clean checkout of
commit 21599d5: the quad of release 1.0, whose layout is identical to that
of signoff-05, and the ECO's top, whose layout is identical to that of
eco-02 and signoff-06. bench-05 gives the rx_align unit bench of release
1.1 after it gained a model of LANE_AHEAD, and the mutants that it catches.

rebuild-01 gives the layout-only rebuild of releases 1.0 and 1.1 from
their release commits, once main carried the 16-lane derivative, with every
final DEF identical to the release's.

16-Lane Derivative
==================

The runs of ilkn16 carry its name. The table below gives their figures on
the same terms as the table above; the area at the top includes the four
quads.

==================  =========  ========  ========  =========  ========  ========  =====  ===========
Run                 Level      Stage     WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
==================  =========  ========  ========  =========  ========  ========  =====  ===========
ilkn16-wire-01      both       measure   n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-synth-01     both       synth     n/a       n/a        n/a       n/a       n/a    see record
ilkn16-layout-01    quad       3_place   +45.4     0          +13.8     n/a       n/a    5,166
ilkn16-layout-01    quad       final     +65.1     0          +17.2     0         0      5,389
ilkn16-place-01     top        3_place   +55.9     0          +21.0     n/a       n/a    47,636
ilkn16-route-01     top        final     -10.3     -10.3      +15.7     1, 0      0      48,141
ilkn16-signoff-01   quad       signoff   +77.1     0          +16.9     0         0      5,389
ilkn16-signoff-01   top        signoff   -5.3      -5.3       +15.3     1, 0      0      48,141
ilkn16-ci-01        both       ci        n/a       n/a        n/a       n/a       n/a    n/a
rebuild-01          both       layout    n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-ci-02        both       ci        n/a       n/a        n/a       n/a       n/a    n/a
rebuild-02          both       layout    n/a       n/a        n/a       n/a       n/a    n/a
rebuild-03          both       release   +6.7      0          +14.4     n/a       0      7,542
ilkn16-signoff-02   quad       3_place   +76.3     0          +10.9     n/a       n/a    5,168
ilkn16-signoff-02   quad       final     +120.6    0          +17.0     0         0      5,359
ilkn16-signoff-02   quad       signoff   +125.8    0          +16.7     0         0      5,359
ilkn16-signoff-02   top        3_place   +65.4     0          +21.0     n/a       n/a    47,673
ilkn16-signoff-02   top        final     +26.6     0          +15.2     0, 0      0      47,742
ilkn16-signoff-02   top        signoff   +18.9     0          +14.7     0, 0      0      47,742
ilkn16-signoff-02   both       flat      +26.6     0          +15.2     n/a       n/a    n/a
ilkn16-close-01     top        probe A   +46.9     0          +14.7     n/a       n/a    n/a
ilkn16-close-01     top        probe B   +47.7     0          +15.1     1, 1      0      n/a
ilkn16-close-01     top        probe C   +64.3     0          +14.5     2, 1      0      n/a
ilkn16-close-01     top        probe D   +54.3     0          +12.3     1, 0      0      n/a
bench-06            top        proof     n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-ci-03        both       ci        n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-signoff-03   quad       3_place   +76.3     0          +10.9     n/a       n/a    5,168
ilkn16-signoff-03   quad       final     +121.0    0          +17.3     0         0      5,362
ilkn16-signoff-03   quad       signoff   +126.9    0          +17.2     0         0      5,362
ilkn16-signoff-03   top        3_place   +68.0     0          +20.9     n/a       n/a    47,445
ilkn16-signoff-03   top        final     +49.0     0          +17.3     2, 1      0      47,895
ilkn16-signoff-03   top        signoff   +64.3     0          +17.1     2, 1      0      47,895
ilkn16-signoff-03   both       flat      +49.0     0          +17.3     n/a       n/a    n/a
release-03          quad       release   +126.9    0          +17.2     0         0      5,362
release-03          top        release   +64.3     0          +17.1     2, 1      0      47,895
release-03          both       flat      +49.0     0          +17.3     n/a       n/a    n/a
rebuild-04          both       layout    n/a       n/a        n/a       n/a       n/a    n/a
bench-07            top        bench     n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-signoff-04   top        trial 1   +66.1     0          +18.6     2, 1      0      47,704
ilkn16-signoff-04   top        trial 2   +66.2     0          +18.6     2, 1      0      47,705
ilkn16-signoff-04   quad       final     +121.0    0          +17.3     0         0      5,362
ilkn16-signoff-04   quad       signoff   +126.9    0          +17.2     0         0      5,362
ilkn16-signoff-04   top        3_place   +45.3     0          +21.4     n/a       n/a    47,702
ilkn16-signoff-04   top        final     +72.4     0          +18.9     2, 1      0      47,705
ilkn16-signoff-04   top        signoff   +66.2     0          +18.6     2, 1      0      47,705
ilkn16-signoff-04   both       flat      +67.8     0          +17.3     n/a       n/a    n/a
ilkn16-ci-04        both       ci        n/a       n/a        n/a       n/a       n/a    n/a
bench-08            top        bench     n/a       n/a        n/a       n/a       n/a    n/a
ilkn16-ci-05        both       ci        n/a       n/a        n/a       n/a       n/a    n/a
==================  =========  ========  ========  =========  ========  ========  =====  ===========

ilkn16-wire-01 measured release 1.x's routed layouts for the derivative's
signal wire estimate and buffer counts. The rows of ilkn16-layout-01,
ilkn16-place-01 and ilkn16-route-01 give the layout's own figures of the
build at commit b9f6d3a (the quad's from commit 4d9215a, unchanged since),
the route's overflow as the first and the second global route of the route
stage, and the area of the placed cells with the macros.

The rows of ilkn16-signoff-01 are the sign-off command's figures on that
layout. The rows of ilkn16-signoff-02 give the layout's own figures after
placement and after the final stage, the sign-off command's figures and the
flat timing of the block with its four quads, all on the build of commit
6ac7558, whose layout is that of commit 6efd5e8.
The row of rebuild-03 gives release 1.1's top as signed off again from
main, on the terms of the row of release-02.

The rows of ilkn16-close-01 give the sign-off's setup and hold on the
layouts of its four probes, which tried the closure's fixes in scratch
copies of the tree, with the global route's overflow. bench-06 proves the
top's two surviving mutants and changes no layout. The rows of
ilkn16-signoff-03 give the closed layout, on the terms of those of
ilkn16-signoff-02; the top's global route leaves one M6 edge over its
reduced capacity, which detailed routing clears. The rows of release-03 give
release 2.0, signed off with the release bars on a clean checkout of commit
499a325, whose final DEFs equal those of ilkn16-signoff-03. rebuild-04 laid
out releases 1.0 and 1.1 again from that checkout, with every final DEF
equal to the release's.

bench-07 gives the tests of six RTL faults found at the ports of release
2.0, each failing on its RTL and passing on the mended RTL. The rows of
ilkn16-signoff-04 give the new layout of the mended RTL, on the terms of
those of ilkn16-signoff-03; the quad's final DEF is release 2.0's. Its
trial rows are the sign-off command's layout checks on the working tree's
builds before the run: trial 1 the layout of commit 8dc74a9, which failed
crossings and electrical, and trial 2 that of commit 2d04d4b with the
crossing entry of commit 633c95c, which passed them.
ilkn16-ci-04 is CI on the mended RTL with its new checks.
bench-08 gives the test of a lost reset of us_rx_valid, which the top
bench's reset_core run now catches, and ilkn16-ci-05 is CI with that test.
Neither changed the RTL or the layout.
