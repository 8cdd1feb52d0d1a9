..
   -----------------------------------------------------------------------------
   rebuild-03.rst : release 1.1 rebuilt and signed off from main
   -----------------------------------------------------------------------------

============================================================
Run rebuild-03: release 1.1 rebuilt and signed off from main
============================================================

``make release-1.1`` ran on a fresh clone of commit 6ac7558, on the machine
of run rebuild-02, while CI ran beside it. It cloned commit 21599d5 into
``build/release-1.1/tree`` and ran that commit's ``make signoff-eco
SIGNOFF_FLAGS=--release`` there: release 1.0's layout of both levels, the
LANE_AHEAD ECO on its routed top, the whole sign-off of the quad and of the
ECO's top with the release bars, the project's own checks on the ECO's
netlist and the hand-off of 1.1. It took 113 min 51 s. The verdict lines::

   SIGNOFF PASS ilkn_quad: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ilkn_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Run release-02 passed 29 and 31 checks. The one difference is the lock
check, which has no lock to compare from inside the build folder and is
not applicable here; the limits files are those of the release commit. The
record check passed at both levels, and each of its 19 and 21 figures
read the same value as the release's ``runs/signoff.csv``: the top's setup
of +6.7 ps and hold of +14.4 ps, the bench figures and the areas among
them. The project's own
checks passed::

   check-cells-eco              PASS     4s
   scan-shift-eco               PASS    29s
   xcheck-eco                   PASS     8s
   flat-timing-eco              PASS    64s

The hand-off in ``build/release-1.1/tree/build/handoff_eco`` has the top's
LEF, SPEF, netlist and Liberty at the three corners with the checksums of
run release-02. Its GDS differs, since the GDS carries the date of its
streaming.

Release 1.0's top was laid out inside this run but not signed off, because
``make signoff-eco`` signs off only the ECO's top. ``make release-1.0`` was
not run from main.
