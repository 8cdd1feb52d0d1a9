..
   -----------------------------------------------------------------------------
   ilkn16-signoff-03.rst : sign-off of the derivative with its closure
   -----------------------------------------------------------------------------

========================================================
Run ilkn16-signoff-03: sign-off of the closed derivative
========================================================

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran on the
checkout of commit 16937a0, whose layout (the flow of commits 89798cb,
852b735 and 70712d4, run ilkn16-close-01) had been built in that tree by
``make gds-top`` just before, with the default thread counts. CI's run
ilkn16-ci-03 ran beside its first 20 minutes. It renewed
``runs/signoff.csv`` for both levels. The whole run took 94 min 7 s: about
28 minutes of quad sign-off, 60 of top sign-off (its mutants check 52),
then the project's own checks and the hand-off. Commits 86d68ed and
2c8ffb6, which changed only the tools document and the hand-off's BUILD
note, landed while it ran, so the hand-off's BUILD names 2c8ffb6 with a
changed working tree.

The verdict lines::

   SIGNOFF PASS ilkn16_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilkn16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` renewed the file
instead of comparing it. The goals check now holds each level's die area
within the locked limit (9,845.6 um2 of 9,950, and 61,815 um2 of 62,450).

1 Figures
=========

The sign-off's figures are given in the table below against those of the
RTL freeze (run ilkn16-signoff-02).

=========================  ======================  ======================  =====================  =====================
Figure                     ilkn16_quad             ilkn16_quad, freeze     ilkn16_top             ilkn16_top, freeze
=========================  ======================  ======================  =====================  =====================
Setup, SS func             +126.9 ps               +125.8 ps               +64.3 ps               +18.9 ps
Hold, FF func              +17.2 ps                +16.7 ps                +17.1 ps               +14.7 ps
Hold, SS func              +44.0 ps                +44.1 ps                +44.1 ps               +40.2 ps
IR drop VDD, VSS           0.56%, 0.64% (1%)       0.56%, 0.65%            1.73%, 1.42% (2%)      1.87%, 1.42%
Power, TT, workload        36.1 mW                 36.1 mW                 193.9 mW               193.8 mW
Placed cells               28,775                  28,721                  53,784                 52,476
Die                        99.09 x 99.36 um        same                    145.64 x 424.44 um     same
Coverage, lines            100%                    100%                    99.84%                 99.84%
Coverage, branches         99.05%                  99.05%                  99.53%                 99.53%
Mutants, all and control   30 of 30, 20 of 20      30 of 30, 20 of 20      29 of 30, 19 of 20     29 of 30, 19 of 20
=========================  ======================  ======================  =====================  =====================

The top synthesizes to 36,556 cells against 35,991 at the freeze, with the
RTL unchanged, because its synthesis reads the quad's slow timing view,
which the closure's layout of the quad changed. The block then counts
131,924 cells (4 x 23,842 + 36,556).

The top's worst setup path now runs inside the deframer's CRC24 check
(state[17] to syndrome[30]), and tx_ingress's data to the framer keeps
+106.7 ps in the layout's own timing (+173.2 ps on in_data[210] to
queue[5][29], the freeze's worst path). The top's worst VDD drop is at the
south channel-buffer memory's own supply pins, and the worst standard cell
drops 0.81% of VDD and 0.82% of VSS. The bench figures are those of the
freeze: 16 lanes, 184,875 Mb/s of payload, transmit latency 12, receive
latency 14, spread 0.

2 Project Checks and Flat Timing
================================

``make signoff`` then ran the project's own checks on the routed
netlists::

   check-cells-final            PASS     6s    SLVT quad 2.6%, top 9.3% (cap 28%)
   check-scan-bad               PASS    10s
   scan-shift-final             PASS    40s    21 chains, 3292 shift cycles
   xcheck-final                 PASS     9s
   flat-timing                  PASS    70s
   clock-report                 PASS    44s

The flat timing of the block with its four quads, from
``build/flat/summary.txt`` (ps)::

   mode   corner setup_wns  hold_wns   quad_top  top_quad    (setup)  quad_top  top_quad   (hold)
   func   fast       262.1      17.3      427.6     403.7                 38.7      36.5
   func   slow        49.0      44.6      132.5     113.2                115.3     102.5
   shift  fast      3369.0      17.3     3631.5    3369.0                 40.0      36.5
   shift  slow      2845.3      44.6     3374.6    2899.5                117.9     102.5

Against the freeze, flat setup at SS rose from +26.6 to +49.0 ps and hold at
FF from +15.2 to +17.3 ps. Across the quads' edges, setup from the top to a
quad fell from +117.0 to +113.2 ps and hold from +56.5 and +40.4 to +38.7 and
+36.5 ps, each still far above the whole design's worst. ``make handoff``
built ``build/handoff_ilkn16``, every hand-off SDC read back with the
project's times, and OpenSTA found every endpoint clocked in each level's
func and shift SDC.

3 Not Checked
=============

The DRC deck ran on 36 of the quad's 100 windows and 129 of the top's,
drawn by the sign-off command; the other windows were not checked. The kit
has no LVS deck, so LVS traced metal and vias to the cells' pins and
extracted no device. The memories are black boxes in DRC and LVS, and
their timing, power and IR drop rest on typical-only views and assumed
power, so those figures are estimates. The saturation run of the counter
bench is not part of the sign-off (run ilkn16-ci-03).
