..
   -----------------------------------------------------------------------------
   route-01-first-route.rst : first clock trees and routes of both levels
   -----------------------------------------------------------------------------

==============================================
Run route-01: first clock trees and routes
==============================================

Both levels were taken from placement through the clock tree, routing and
extraction for the first time, on the RTL of commit 7c8d3b1, with the slow
and fast corners loaded from the clock tree on.

The quad routed without a fault at the first attempt. Its tree has 4,060
sinks, the three deskew macros' clock pins among them, 260 buffers in six
levels and a latency of 183 to 210 ps. Detailed routing ended with no
violation, and the extracted slack was +82.0 ps for setup and +9.7 ps for
hold.

The top failed twice before it routed, for the reasons below.

1. scan_en and test_mode were both left free from the clock tree on, so
   that hold repair would see the shift paths. The worst paths after the
   tree then ran from test_mode into the quads' reset logic at the core
   period, a path that no mode has::

      Startpoint: test_mode (input port clocked by core_clk)
      Endpoint: u_quad3 (rising edge-triggered flip-flop clocked by core_clk)
                             -144.4   slack (VIOLATED)

   test_mode now stays at 0 in the layout's constraints, and only scan_en
   is freed, which is all that the shift hold paths need.

2. Global routing stopped (GRT-0116) with 164 nets crossing the 1.7 um
   strip beside u_quad2, where the router counted 118 tracks. 227 of the
   top's lane ports were no longer wired straight to their quad pins: the
   timing-driven passes of global placement had put an output buffer on
   each of ln_rx_slip and ln_tx_data before the lane nets were marked
   dont_touch, and those buffers stood east of the quads, so their wires ran
   back around them. The nets are now kept from before global placement,
   and the count of lane ports not wired straight to a quad fell to 0.

3. With the hub placed at a target density of 0.80, detailed routing ended
   with 1,825 violations, almost all on M4 beside the channel-buffer macros
   (x 90 to 120 um, y 160 to 220 um), and the global route estimate put 7%
   of the die over capacity. The hub is now placed at 0.72 with routability
   driving the placer, which also raised the placed slack from +24.7 to
   +73.8 ps. That left 1,311 violations, 1,283 of them at the macros' pin
   edges. Run route-02 records their cause.

The table below gives the top's figures in each attempt after the first,
all with test_mode held at 0.

========================  ============  ===========  ==========  ============
Attempt                   Placed WNS    GR overflow  DRC at end  Cause
========================  ============  ===========  ==========  ============
lane nets kept late       +52.1 ps      failed       not run      item 2
lane nets kept, 0.80      +24.7 ps      5 edges      1,825       item 3
density 0.72, routable    +73.8 ps      2 edges      1,311       route-02
========================  ============  ===========  ==========  ============

Nothing was signed off in this run.
