..
   -----------------------------------------------------------------------------
   flat-01.rst : flat timing of both routed levels
   -----------------------------------------------------------------------------

=====================================
Run flat-01: flat timing of the block
=====================================

The routed netlists of the top and the quad of run signoff-04 (commit
bf4b1a3) were timed as one design by scripts/flat_timing.tcl: 885,478
cells, each quad instance annotated with the quad's SPEF by its path and the
top with its own, propagated clocks, the top's constraints of each mode, at
the slow corner (SS) and the fast corner (FF), one session each. No loaded
driver was left without parasitics.

The table below gives the worst slack in ps over the whole design and over
the paths that cross a quad's edge. No path runs from one quad to another.

=====  ======  ==========  ==========  ===========  ===========  ==========  ==========
Mode   Corner  Setup WNS   Hold WNS    Setup quad   Setup top    Hold quad   Hold top
                                       to top       to quad      to top      to quad
=====  ======  ==========  ==========  ===========  ===========  ==========  ==========
func   SS      +57.7       +26.8       +138.7       +87.3        +140.5      +71.7
func   FF      +297.6      -1.1        +434.0       +453.9       +57.4       +17.8
shift  SS      +2,749.7    +26.8       +3,338.7     +2,985.5     +140.5      +71.7
shift  FF      +3,334.6    -1.1        +3,634.0     +3,458.1     +57.4       +17.8
=====  ======  ==========  ==========  ===========  ===========  ==========  ==========

The worst paths across the quads' edges are these::

   setup, SS   u_tx_path.u_rotator0.lane_segment[4] -> u_quad0/g_lane[2].u_tx.hold_word[12]   +87.3
   setup, SS   u_quad3/g_lane[0].u_deskew.ctrl_flags[5] -> scan_out[10]                      +138.7
   hold, FF    ln_rx_data[628] -> u_quad3/g_lane[0].u_rx.in_data[25]                         +17.8
   hold, FF    u_quad3/tq_rx_mask[0] -> u_rx_path.u_align.announced[36]                       +57.4

Every path across a quad's edge meets setup and hold, so the quads' port
budgets hold against the real distances (review finding M3).

One path inside the top misses hold at FF by 1.1 ps, from the user bus
input us_tx_bytes[1] to u_tx_path.u_ingress.in_bytes[1]. The input delay
counts from the mean clock arrival at the registers, and in the flat design
that mean takes in the quads' 16,228 registers as well, so the reference
pin is a register inside u_quad3 (arrival 168.8 ps), where the top's own
layout and sign-off take the top's registers alone. The same path meets
hold by 1.8 ps in the top's layout report. The miss stands in
signoff/pending.

The clock tree report of the same netlists gives, at SS, a mean insertion
delay of 315.2 ps over the top's 6,332 registers and 307.2 to 313.4 ps over
each quad's 4,057 registers, so the top's tree drives each quad's clock pin
early by about its own insertion delay. The skew over all 22,592 register
and macro clock pins of the block is 35.2 ps.
