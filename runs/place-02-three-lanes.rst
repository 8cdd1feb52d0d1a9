..
   -----------------------------------------------------------------------------
   place-02-three-lanes.rst : placement at three lanes per quad
   -----------------------------------------------------------------------------

===============================================
Run place-02: placement at three lanes per quad
===============================================

Both levels were placed at three lanes per quad from the RTL of commit
bb78b26 (netlists of 00:17 and 00:18) with the layout stages of commit
dd97d78. Corner, mode and derates are those of run place-01.

==========  ========  =========  ========  =========  ========  =======  ======
Level       WNS (ps)  TNS (ps)   Hold      Overflow   Util.     SLVT     Cells
==========  ========  =========  ========  =========  ========  =======  ======
ilkn_quad   +97.2     0          +2.2      0          53.3%     2.0%     20,190
ilkn_top    +48.3     0          +19.7     0          76.9%     3.3%     43,518
==========  ========  =========  ========  =========  ========  =======  ======

The top's utilization counts the four quads as macros. The quad's die is
83.86 x 89.37 um (aspect 1.07), its three deskew macros stand in one column
against the east edge, one beside each lane band, because the column needs
88.2 um against a square core of about 85 um. The top's die is
128.84 x 384.48 um (2.98:1).

At the planned placement density of 0.60 the top first missed by 68.9 ps
on the scheduler's has_beat to the channel-buffer macros' raddr_in: 601 ps
of logic and 360 ps in eight repeaters, because the scheduler had been
placed about 110 um north of the macros. A denser placement keeps the hub
together. Three to five placement seeds were tried at each density from
0.60 to 0.85 to see whether the gain was real or a draw; 0.80 was positive
for every seed (+9.0 to +34.2 ps), so the top's settings use it.

The worst remaining paths are logic depth, not wire:

==========  ==============================================  ==========  ========
Level       Path                                            Logic (ps)  Slack
==========  ==============================================  ==========  ========
ilkn_top    u_sched.far_xon_q to u_framer.read_slot         729         +48.3
ilkn_top    u_framer.count to u_chan_buf.head_side          646         +54.8
ilkn_quad   u_tx.sent_invert to u_tx.disparity              829         +97.2
ilkn_quad   u_tx.stage_byte_ones to u_tx.ln_tx_data         766         +99.3
==========  ==============================================  ==========  ========

The top figures come from a placement in a scratch folder on the same
scripts and RTL, because the project's build folder held a running
equivalence job at the time; the quad's come from the build folder.
Routing, clock tree, hold repair and shift-mode timing were not run.
