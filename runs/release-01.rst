..
   -----------------------------------------------------------------------------
   release-01.rst : release 1.0 from a clean checkout
   -----------------------------------------------------------------------------

=====================================
Run release-01: release 1.0
=====================================

Release 1.0 was built from a fresh clone of commit 1a2eec2 with an empty
build folder. Both levels were synthesized and laid out to GDS at the
default thread counts, and then
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran the whole
sign-off of each level with the release bars, the project's own checks on
the routed netlists and ``make handoff``. The layout took 8 minutes, beside
a sign-off run of the quad on the build of run signoff-05 that was stopped
when the layout ended, and ``make signoff`` 94 minutes.

The layout came out identical to that of run signoff-05. The final DEF of
each level has the same MD5 (quad 3fe6539844d02e972439ce2407654150, top
597c2611fa5cccdfc9553b0857cc0e5b), and so do the routed netlists. The
commits since ef2b651 change only documents and run records.

The release bars admit no open item. Neither level has a pending row, and
the record check compared each run's main figures with those of
``runs/signoff.csv`` from run signoff-05, within 2%. A release run cannot
also renew that file, so ``--record`` was not given. The verdict lines were
as follows::

   SIGNOFF PASS ilkn_quad: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ilkn_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The checks of the top, with the time at which each ended, were::

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  crossings    6 of 6 items passed, 278 s
   PASS  bench        16 of 16 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 702 s
   PASS  slack        45 of 45 items passed, 708 s
   PASS  coverage     3 of 3 items passed, 1104 s
   PASS  lvs          7 of 7 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 2218 s
   PASS  gatesim      24 of 24 items passed, 2366 s
   PASS  drc          3 of 3 items passed, 3992 s
   PASS  mutants      2 of 2 items passed, 4005 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

The main figures of both runs are given in the table below. They equal
those of run signoff-05.

=====================  ==============  ==============
Figure                 ilkn_quad       ilkn_top
=====================  ==============  ==============
Setup slack            +123.6 ps       +11.2 ps
Hold slack             +17.8 ps        +14.4 ps
Static IR drop         0.43%           1.78%
Power                  27.1 mW         156.9 mW
Die                    7,417.5 um2     51,489.6 um2
Aspect                 1.077           2.871
Synthesized cells      17,914          34,764
Lines, branches        100%, 99.05%    99.84%, 99.52%
Mutants caught         100%            96.7% (90% in control logic)
DRC, router            0, 0            0, 0
=====================  ==============  ==============

The project's own checks followed, as ``make signoff`` runs them::

   check-cells-final            PASS     5s
   check-scan-bad               PASS     8s
   scan-shift-final             PASS    38s
   xcheck-final                 PASS     9s
   flat-timing                  PASS    61s
   clock-report                 PASS    43s
   6 passed, 0 failed

``make handoff`` then wrote the views of both levels and the standalone SDC
of each mode and corner, each read back and compared with the project's
SDC, and checked every handed-over netlist::

   handoff_sdc: PASS, 2348 ports with the project's times, worst setup 4.6 ps, hold 39.3 ps
   check_cells: build/handoff/ilkn_top/ilkn_top.v (top ilkn_top)
     standard cells      63906
     SLVT cells           7982   12.5%  (cap 28.0%)
   check_cells: PASS
   commit   1a2eec2
   built    2026-12-20T17:39Z

The first line is the top's func mode at SS. There the standalone copy
reads the worst setup slack 0.6 ps below the project's SDC (5.2 ps), and at
TT and FF 6.9 and 1.9 ps below, the reconvergence credit that the
integration notes describe. Hold, the shift mode and every copy of the quad
give the same worst slacks with both files.

The hand-off's checksums, from its ``SHA256SUMS``, are given below for the
views of each level. The GDS carries the date of its streaming, so only the
other views repeat from one build to the next::

   52c0ba32e52cf52e2b9d1baab850eb12d8439251996b3d9ce8ebeb12253a3014  ./ilkn_quad/ilkn_quad.gds
   d3b7e92549ce1583cde6d443a8d727eaa154e70cbd0182012de544db89acc07b  ./ilkn_quad/ilkn_quad.lef
   cde772653cbc118a605ba7ec9e4ce5e94a4751c9182b568ed1a0d72388fba255  ./ilkn_quad/ilkn_quad.spef
   bb7b0a3e9dba9674a6ef9a4c3cf3214a8d1122206f76c99e0472bfb923ebdbad  ./ilkn_quad/ilkn_quad.v
   3d5c89b5a83695573671336dbbd23cce58aa82e6cd04a582b6f3f71110706d9f  ./ilkn_quad/ilkn_quad_fast.lib
   5fa0c3892c644fad9b2d7c1f6df609667d080cb1a90bf499a21612e3e88922de  ./ilkn_quad/ilkn_quad_slow.lib
   bf4d0b5958b17f0c5193a478b892d44bb2bc96130e9c5f42643ba3de17b53e72  ./ilkn_quad/ilkn_quad_typical.lib
   0bf6f287dae0d779bc53ed3f82b484ddb3acf587b0f02dcebcbce90f659b3845  ./ilkn_top/ilkn_top.gds
   2a92df7ba973e1bc9ea24616a964bc47b58face2945db9d561bb0bad59d5b289  ./ilkn_top/ilkn_top.lef
   2f9d4a16b9e739d80e62b66d37dd17b411b950a98ec389c0b4f85c58cd448da4  ./ilkn_top/ilkn_top.spef
   bf964f26d4fed77f374fb501ec5484a277c752699af54d6675c416005aa5e305  ./ilkn_top/ilkn_top.v
   22ef6a8a8f49de43ebdc83141d746ebf8a04f54ae95f9faff12c689b0a2e71cb  ./ilkn_top/ilkn_top_fast.lib
   c446169e4e24bf9f4c0cefae8d223fbef88f21626cbf8b165dd8eefcfa1841ca  ./ilkn_top/ilkn_top_slow.lib
   71e40c87e67c7a6be78f31eb5646001639bd1a8c94d2c8dcba7393ebc2dbd433  ./ilkn_top/ilkn_top_typical.lib

Nothing failed and no check was skipped. The checks marked not applicable
have nothing to judge in this project: no frozen database, no antenna rules
in the kit, no committed view to compare with a rebuilt one, no fault entry,
and at the quad no hardened block below it. The figures that rest on
estimates are unchanged from run signoff-05 (typical-only memory views with
a 10% derate, the assumed memory power in the IR drop, and the memories as
black boxes in DRC and LVS).
