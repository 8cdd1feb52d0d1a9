..
   -----------------------------------------------------------------------------
   ilkn16-signoff-02.rst : sign-off of the derivative at its RTL freeze
   -----------------------------------------------------------------------------

=================================================================
Run ilkn16-signoff-02: sign-off of both levels at the RTL freeze
=================================================================

A fresh clone of commit 6ac7558, whose RTL is that of commit c077e5b, was
built on a newly booted machine with an empty build folder by ``make -k
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``. Because that make runs its
targets one after another, ``make gds-top`` was started beside it in the
same tree while the quad was being signed off, and the sign-off of the top
then found its layout built. The whole run took 122 min 16 s: 3 minutes of
quad layout, 7 of top layout, 33 of quad sign-off, 74 of top sign-off, then
the project's own checks and the hand-off. The layout is that of commit
6efd5e8, since no flow, constraint or RTL file has changed since except the
crossing fix of commit c077e5b.

An earlier attempt of this run on commit 6c2beae was cut off with its
machine before it ended. Its crossings check at the top had failed,
because the toggle handshake's error bit was not among the qualified
crossings of the top's configuration (added at commit 9da195d), and its
figures were lost. The layout pictures that it drew are byte-identical to
those of this run, drawn by ``make picture-top`` and ``PICTURE_PIXELS=800
make picture-quad`` on its final DEFs.

The verdict lines::

   SIGNOFF PASS ilkn16_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilkn16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` renewed
``runs/signoff.csv`` instead of comparing it; the file is committed from
this run. The top's levels check read the quad's PASS. No check failed at
either level.

1 Figures
=========

The sign-off's figures are given in the table below, with those of the
first sign-off (run ilkn16-signoff-01, commit b9f6d3a) where they differ.

=========================  ====================  ==========================  ===============
Figure                     ilkn16_quad           ilkn16_top                  Top, signoff-01
=========================  ====================  ==========================  ===============
Setup, SS func             +125.8 ps             +18.9 ps                    -5.3 ps
Hold, FF func              +16.7 ps              +14.7 ps                    +15.3 ps
Hold, SS func              +44.1 ps              +40.2 ps
Worst slew, SS             0.299 ns (0.32)       0.301 ns (0.32)             1.259 ns
IR drop VDD, VSS           0.56%, 0.65% (1%)     1.87%, 1.42% (2%)           VSS 2.16%
Clock skew                 25.6 ps               11.0 ps
Port register skew, SS     15.8 ps (50)          4.0 ps (50)
Mean clock arrival, SS     184.3 ps              311.7 ps
Synthesized cells          23,842                35,991                      36,310
Placed cells               28,721                52,476                      59,483
Cell area                  4,369.2 um2           7,037.7 um2
Die                        99.09 x 99.36 um      145.64 x 424.44 um
Die aspect                 1.003 (goal 0.83      2.914 (goal 2.85 to 3.15)
                           to 1.2)
Utilization                55.6%                 78.8%, macros and quads
                                                 counted
Wire length                200,531 um            709,999 um
Power, TT, workload        36.1 mW               193.8 mW, quads included
Coverage, lines            100%                  99.84%
Coverage, branches         99.05%                99.53%
Mutants, all and control   30 of 30, 20 of 20    29 of 30, 19 of 20
=========================  ====================  ==========================  ===============

The worst setup path of the quad runs inside lane 1's transmit encoder
(sent_invert to disparity[9]), and the top's from tx_ingress's data
register to the framer's queue (in_data[210] to queue[5][29]). The worst
hold at both levels is on scan inputs of neighbouring flip-flops. The VDD
drop at the top peaks at a leaf clock buffer at (131.4, 101.8) um, beside
the south channel-buffer column, and leaves 0.13 points of the top's share.
The bench figures: 16 lanes, 184,875 Mb/s of payload (11,555 Mb/s a lane),
transmit latency 12, receive latency 14, spread 0. The top's survivors are
the channel buffer's read enable and tx_cadence's switch strobe, whose
proofs stand in signoff/pending as undecided.

2 What Changed since the First Sign-Off
========================================

The six failures of run ilkn16-signoff-01 at the top are gone. The record
and levels failures went with the record rows and the quad's PASS. The
structure failure went with the two [[allow]] names (commit a3c8252). The
slew of 1.259 ns on test_mode and the setup miss of -5.3 ps went with the
repair of the mode nets at placement and the quad's west pins over the
whole edge (commit 6efd5e8), which changed the top's placement. The worst
func setup path at SS now runs inside the top, and the us_tx_chan paths of
the miss are no longer the worst. The VSS drop of 2.16% fell to 1.42% in
the same layout; the cause was not analysed. The flow's shift pass still
repairs hold with only the shift mode loaded, so its buffers are not held
to func setup. That weakness caused the miss of run ilkn16-signoff-01 and
is not fixed. The crossings check passed with the error bit listed.

The strip east of the quads was measured on this build by ``make
strip-utilization``, as the standard cells east of the quads' edge over the
strip's core area less the macros (fillers, taps and decaps left out)::

   strip 3_place: 38.36 um wide, cells 6825.1 um2, macros 1123.6 um2, utilization 45.3%
   strip final: 38.36 um wide, cells 6798.4 um2, macros 1123.6 um2, utilization 45.1%

3 Layout Buffers
================

The layout's buffers by reason after each stage are given in the table
below (the layout's own counts, build of this run, and release 1.x's
routed levels from run ilkn16-wire-01).

===========  ===========  =====  ======  ======  ===  =====  =====  =====  ===  ======  ======
Level        Stage        Port   Place   Design  Tie  Setup  Clock  Hold   ECO  All     Cells
===========  ===========  =====  ======  ======  ===  =====  =====  =====  ===  ======  ======
ilkn16_top   3_place      2,803  11,919  405     325  0      0      0      0    15,452  51,438
ilkn16_top   4_cts        2,803  8,174   358     325  188    444    561    0    12,853  48,839
ilkn16_top   5_route      2,803  8,174   358     325  188    444    2,829  0    15,121  51,107
ilkn16_top   final        2,803  8,174   358     325  188    444    4,193  5    16,490  52,476
ilkn_top     final        2,274  6,487   661     325  15,785 438    3,175  2    29,147  63,906
ilkn16_quad  3_place      1,199  1,165   12      258  0      0      0      0    2,634   26,426
ilkn16_quad  final        1,199  1,165   12      258  0      382    1,913  0    4,929   28,721
ilkn_quad    final        913    740     0       193  30     254    1,458  3    3,591   21,469
===========  ===========  =====  ======  ======  ===  =====  =====  =====  ===  ======  ======

The top has 16,490 layout buffers against 1.x's 29,147, although it has a
third more lanes. Setup repair inserted 188 cells against 1.x's 15,785,
most of which came from the route stage's repair on global-route
parasitics with the kit's default wire estimate. Hold repair and global
placement grew with the lanes.

4 Project Checks and Flat Timing
================================

``make signoff`` then ran the project's own checks on the routed
netlists, and all passed::

   check-cells-final            PASS     5s    SLVT quad 2.6%, top 7.2% (cap 28%)
   check-scan-bad               PASS     9s
   scan-shift-final             PASS    37s    21 chains, 3292 shift cycles
   xcheck-final                 PASS     8s
   flat-timing                  PASS    62s
   clock-report                 PASS    42s

The quad chains hold 1,354 or 1,355 flip-flops, the four core chains of
the top 1,629 or 1,630, and the hclk chain 82. The flat timing of the block
with its four quads, from ``build/flat/summary.txt`` (ps)::

   mode   corner setup_wns  hold_wns   quad_top  top_quad    (setup)  quad_top  top_quad   (hold)
   func   fast       259.4      15.2      393.1     432.9                 56.5      40.4
   func   slow        26.6      41.0      121.1     117.0                129.3     117.8
   shift  fast      3321.9      15.2     3593.1    3339.7                 59.8      40.4
   shift  slow      2797.0      41.0     3321.1    2883.0                136.3     117.8

Flat setup at SS is +26.6 ps, 7.7 ps more than the top's sign-off, which
times the quads by their Liberty views. The clock report gives the flat
insertion at SS as 301.3 to 312.5 ps at the top's registers and 307.9 to
344.9 ps at the quads', 43.6 ps of skew over all 28,249 sinks. ``make
handoff`` built ``build/handoff_ilkn16``, and every hand-off SDC read back
without a warning and with the project's times.

5 Not Checked
=============

The DRC deck ran on 36 of the quad's 100 windows and 129 of the top's 645,
drawn by the sign-off command; the other windows were not checked. The kit
has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. The memories are black boxes in DRC and LVS, and
their timing, power and IR drop rest on typical-only views and assumed
power, so those figures are estimates.
