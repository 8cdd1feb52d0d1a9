..
   -----------------------------------------------------------------------------
   signoff-01-quad.rst : first whole sign-off run of the quad
   -----------------------------------------------------------------------------

==========================================
Run signoff-01: first sign-off of the quad
==========================================

The routed quad of run route-01 (RTL of commit 7c8d3b1) was given to the
whole sign-off run, all checks and both modes at every corner. It took
1,592 s with six jobs. 25 checks passed, among them slack, electrical,
clocks, sdc, equiv, rtl, drc, lvs, gatesim, coverage and mutants. Three
failed::

   FAIL  structure    fail unread_input: tq_cfg_mfl[13]
   FAIL  ir           fail drop/VDD: 1.2694 % (at most 1), 8.89 mV at
                      g_lane[2].u_deskew.u_buffer.u_macro (76.18, 74.496)
   ERROR record       runs/signoff.csv has no row for ilkn_quad

tq_cfg_mfl[13] is read by nothing because the framing counter holds the
last position of a metaframe, MFL - 1, which fits in 13 bits for every MFL
up to 8192. The port keeps the register's width, and the input is listed
under [[allow]] with that reason.

The drop is the quad's share of 1%, and it peaked at the deskew macro of
lane 2, whose 2 mW (the specification's figure for a 64x64 macro at full
rate) reached its M4 bars through 0.120 um M5 straps and eight 0.288 um M6
straps. The M6 straps are now 0.544 um at a pitch of 5.4 um (16 a net) and
the macros' own M5 straps 0.216 um. A run of the power and drop checks
alone on the new grid gave the figures below.

==========  =============  =============  ===========
Supply      signoff-01     New grid       Limit
==========  =============  =============  ===========
VDD         1.27%          0.39%          1%
VSS         1.24%          0.40%          1%
==========  =============  =============  ===========

The record check fails until a whole run is made with --record and its
runs/signoff.csv is committed.

Other figures of the run were setup slack +92.2 ps, hold slack +9.7 ps,
power 27.0 mW, 17,914 synthesized cells and a die of 7,417.5 um2.
