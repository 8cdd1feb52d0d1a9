..
   -----------------------------------------------------------------------------
   ilkn16-signoff-01.rst : first sign-off of the 16-lane derivative
   -----------------------------------------------------------------------------

==================================================
Run ilkn16-signoff-01: first sign-off, both levels
==================================================

A fresh clone of commit b9f6d3a, with an empty build folder, was laid out
to GDS and signed off by ``make signoff SIGNOFF_JOBS=6``. The RTL is the
first synthesis's (run ilkn16-synth-01), without the crossing fix of
finding E8. The quad's run stopped the make, because its record check had
no row, so the top was signed off by ``signoff run signoff/ilkn16_top.toml
-j 6`` after ``make gds-top``, and the project's own checks by ``make
signoff-scripts``, in the same tree. The clone stood outside the project's
usual folder, so the lock check had no lock to compare (N/A). The layout is
the one of runs ilkn16-layout-01, ilkn16-place-01 and ilkn16-route-01 at
commit b9f6d3a. The verdict lines::

   SIGNOFF FAIL ilkn16_quad (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ilkn16_top (not signed off): 23 passed; failed: structure, ir, slack, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

What failed, by class:

=============  ===========  ==================================================
Class          Level        Finding
=============  ===========  ==================================================
record         both         runs/signoff.csv had no row for ilkn16_quad and
                            ilkn16_top
levels         top          the quad's run said FAIL (its record check)
structure      top          two [[allow]] names matched nothing: ahb_hwdata
                            bits 15 and 14, which the 16-lane masks now read
slack          top          setup -5.3 ps at SS in func, us_tx_chan[2] into
                            tx_ingress's valid register, through three hold
                            buffers of the shift mode's ECO pass; 1 of 15,858
                            endpoints
electrical     top          slew over 0.32 ns on 13 pins at SS: the test_mode
                            net to the four quads and the reset selects (1.259
                            ns at quad 3), which one ECO buffer drove over the
                            stack, and 7 long nets of the ECO's slew buffers
ir             top          VSS drop 2.161% (limit 2%), 15.1 mV at a leaf
                            clock buffer beside the north channel-buffer
                            column at (131.4, 352.1) um
=============  ===========  ==================================================

Every other check passed at both levels, among them design, bench (16 of
16 at the top), coverage, mutants, gatesim, equiv, crossings, DRC, LVS,
grid, routing, clocks, corners and the goals (8 of 8 at the top, the bench
figures and the die aspect). The sign-off's figures are given below.

=========================  ================  ================
Figure                     ilkn16_quad       ilkn16_top
=========================  ================  ================
Setup, SS func             +77.1 ps          -5.3 ps
Hold, FF                   +16.9 ps          +15.3 ps
IR drop                    0.60% (1%)        2.16% VSS (2%)
Clock skew                 24.6 ps           59.7 ps
Placed cells               29,117            59,483
Synthesized cells          23,842            36,310
Die aspect                 1.003             2.914
Power                      36.1 mW           194.0 mW
=========================  ================  ================

The bench figures, from the sign-off's bench check: 16 lanes, 182,850 Mb/s
of payload (11,428 Mb/s a lane against the goal of 11,400), transmit
latency 12 cycles, receive latency 14 and spread 0. The quad's mutants left
two survivors in rx_framing (lines 75 and 122), and the top's bars were met
by the design's own bench at 96.7%.

The project's own checks passed (``make signoff-scripts``): the netlist cell
check, the scan shift through every chain and its check on a cut chain,
the four-state reset check and the flat timing of the block with its four
quads, whose summary is below (ps)::

   mode   corner setup_wns  hold_wns   quad_top  top_quad    (setup)  quad_top  top_quad   (hold)
   func   fast       249.4      15.7      386.1     358.9                 37.7      36.9
   func   slow         0.3      41.5       57.9      48.4                123.6     108.6
   shift  fast      3239.8      15.7     3586.1    3300.2                 41.0      36.9
   shift  slow      2627.4      41.5     3257.9    2766.9                130.6     108.6

Flat timing meets setup by 0.3 ps where the top's own sign-off, timed with
the quad's Liberty view, misses by 5.3 ps.

What followed: the two [[allow]] names were taken off (commit a3c8252); the
mode nets are repaired at placement with the mode pins freed, and the
quad's west pins take the whole edge again (commit 6efd5e8), after which the
layout closed at +26.6 ps with no global-route overflow. The crossing fix of
finding E8 went in at commit c077e5b. The setup path through the shift
pass's hold buffers and the VSS drop were not worked on; the sign-off at
the RTL freeze (run ilkn16-signoff-02) shows where they stand.
