..
   -----------------------------------------------------------------------------
   release-03.rst : release 2.0, the 16-lane derivative, from a clean checkout
   -----------------------------------------------------------------------------

=============================
Run release-03: release 2.0
=============================

A fresh clone of commit 499a325 stood beside the locked limits, so that
the lock check could compare them, with an empty build folder and an empty
HOME, and only PATH, FLOW_HOME and PYTHON_EXE set. ``make -k signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` built both levels from RTL to
GDS, signed off the quad and then the top with the release bars, ran the
project's own checks on the routed netlists and built the hand-off in
``build/handoff_ilkn16``. Because that target runs its steps one after
another, ``make gds-top`` was started beside it in the same tree while the
quad was being signed off, as in run ilkn16-signoff-02, and the sign-off of
the top found its layout built. The whole run took 86 min 15 s (18:10 to 19:37), with the phases
given in the table below.

=============================================  ==========
Phase                                          Time
=============================================  ==========
cell list, quad synthesis and layout to GDS    2 min
quad sign-off (ilkn16_quad.toml)               21 min
top synthesis and layout to GDS, beside it     8 min
top sign-off (ilkn16_top.toml)                 55 min
own checks and hand-off                        9 min
=============================================  ==========

signoff/pending held no row. The record check compared each level's main
figures with ``runs/signoff.csv`` of run ilkn16-signoff-03, within 2%, and
the lock check the limits with the locked copies: 21 figures of the quad
and 23 of the top passed the record check. The goals check held each
level's die area under the locked limit. The verdict lines were::

   SIGNOFF PASS ilkn16_quad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilkn16_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs are byte-identical to those of run ilkn16-signoff-03::

   9a7ff530a62c587e226fe46e01ae8a73  ilkn16_quad/final.def
   f9a4f47722be07a6b871b45152e001a9  ilkn16_top/final.def

1 Figures
=========

The release's figures are given in the table below against those of the
RTL freeze (run ilkn16-signoff-02). They equal those of run
ilkn16-signoff-03.

==========================================  =====================  =====================
Figure                                      Release 2.0            RTL freeze
==========================================  =====================  =====================
Quad setup, hold (SS, FF)                   +126.9 ps, +17.2 ps    +125.8 ps, +16.7 ps
Top setup, hold (SS, FF)                    +64.3 ps, +17.1 ps     +18.9 ps, +14.7 ps
Flat setup at SS, hold at FF                +49.0 ps, +17.3 ps     +26.6 ps, +15.2 ps
Quad IR drop, VDD and VSS (limit 1%)        0.56%, 0.64%           0.56%, 0.65%
Top IR drop, VDD and VSS (limit 2%)         1.73%, 1.42%           1.87%, 1.42%
Quad die, aspect                            99.09 x 99.36 um,      same
                                            9,845.6 um2, 1.003
Top die, aspect                             145.64 x 424.44 um,    same
                                            61,815 um2, 2.914
SLVT share, quad and top (cap 28%)          2.6%, 9.3%             2.6%, 7.2%
Synthesized cells, quad and top             23,842, 36,556         23,842, 35,991
Placed cells, quad and top                  28,775, 53,784         28,721, 52,476
Power at TT on the workload, quad and top   36.1 mW, 193.9 mW      36.1 mW, 193.8 mW
Lanes, payload per lane, over 16 lanes      16, 11,555 Mb/s,       same
                                            184,875 Mb/s
Transmit and receive latency, spread        12, 14, 0 cycles       same
Coverage, quad (lines, branches)            100%, 99.05%           same
Coverage, top (lines, branches)             99.84%, 99.53%         same
Mutants, quad and top (all, control)        30/30, 20/20;          same
                                            29/30, 19/20
==========================================  =====================  =====================

2 Project Checks and Hand-off
=============================

``make signoff`` then ran the project's own checks on the routed netlists,
and all passed::

   check-cells-final            PASS     6s    SLVT quad 2.6%, top 9.3% (cap 28%)
   check-scan-bad               PASS     9s
   scan-shift-final             PASS    35s    21 chains, 3292 shift cycles
   xcheck-final                 PASS     7s
   flat-timing                  PASS    61s
   clock-report                 PASS    46s

The flat timing of the block with its four quads, from
``build/flat/summary.txt`` (ps)::

   mode   corner setup_wns  hold_wns   quad_top  top_quad    (setup)  quad_top  top_quad   (hold)
   func   fast       262.1      17.3      427.6     403.7                 38.7      36.5
   func   slow        49.0      44.6      132.5     113.2                115.3     102.5
   shift  fast      3369.0      17.3     3631.5    3369.0                 40.0      36.5
   shift  slow      2845.3      44.6     3374.6    2899.5                117.9     102.5

``make handoff`` built ``build/handoff_ilkn16``. Every netlist in it passed
the cell list check, every hand-off SDC read back with the project's times,
and OpenSTA found every endpoint clocked in the func and shift SDC of each
level::

   handoff-sta: ilkn16_quad func: every endpoint has a clock
   handoff-sta: ilkn16_quad shift: every endpoint has a clock
   handoff-sta: ilkn16_top func: every endpoint has a clock
   handoff-sta: ilkn16_top shift: every endpoint has a clock

The hand-off's BUILD note::

   release  2.0
   commit   499a325
   built    2026-12-21T19:33Z

SHA256SUMS lists 40 files. The checksums of the main views are given
below.

   2a0ae7b4b3fd7594d06d2e6d60be39f0d70d6329243699b549601071fd0e29f7  ilkn16_quad/ilkn16_quad.gds
   eae5593046e9d03f661b117c85ea4c1722e8521e865b9b9d72672b2613b03517  ilkn16_quad/ilkn16_quad.lef
   4896be143f89c3662652772c05fb698fabaf2cf57be745ece7fb4078d226a71d  ilkn16_quad/ilkn16_quad_slow.lib
   ef7d94a70c1b07ff7d5036e9832fafd9809d697b1b3c03539f257c7959d86438  ilkn16_quad/ilkn16_quad.v
   44bb4b3e97e9bf9879535d6c190f3065a3abe3960f0817c835c47f775650bbe6  ilkn16_quad/ilkn16_quad.spef
   311ab90f680278c85995af41780c2054d5bc23c1fd7410af00b38711da79a5e1  ilkn16_top/ilkn16_top.gds
   7d0fc9be5b66c3d6cd6a059d734992b435d450c074c3920ae9582a1057e6507e  ilkn16_top/ilkn16_top.lef
   980a6c6f50f731292a5868fc355c451b223e04f06c07f2ce84d589905f13a0c9  ilkn16_top/ilkn16_top_slow.lib
   ab5e7e0cf9a55cfb5807f2e782bf5ae9c1957553413b767214a4518d3ed46ac1  ilkn16_top/ilkn16_top.v
   f673cde4481ac37dfde37d2b596e1701416655ca80040f4ef2956b1a0bbbda90  ilkn16_top/ilkn16_top.spef

The GDS files carry the date of their streaming, so their checksums change
with every build.

3 Not Checked
=============

The DRC deck ran on 36 of the quad's 100 windows and 129 of the top's 645,
drawn by the sign-off command; the other windows were not checked. The kit
has no LVS deck. The memories are black boxes in DRC and LVS, and their
timing, power and IR drop rest on typical-only views and assumed power, so
those figures are estimates. The counter bench's saturation run is not part
of the sign-off.
