..
   -----------------------------------------------------------------------------
   signoff-02-top.rst : first whole sign-off run of the top
   -----------------------------------------------------------------------------

=========================================
Run signoff-02: first sign-off of the top
=========================================

The top of run route-02, on the RTL of commit fdcf7b1 (the review fixes of
the scheduler, framer and AHB slave) and the views of the routed quad with
the widened grid, was given to the whole sign-off run with six jobs. The
run was stopped after 2,030 s, before drc, because the layout that it read
was being rebuilt with the fixes below; the checks that had ended are
listed here.

Twenty checks passed, among them slack (45 items, both modes at every
corner), clocks, sdc, routing, lvs, equiv, rtl, crossings and power. The
failures are listed below.

========== ====================================================== ==========================
Check      Sign-off's line                                        Fix
========== ====================================================== ==========================
structure  21 unread inputs: ahb_haddr[0], ahb_haddr[1],          Listed under [[allow]]:
           ahb_htrans[0], ahb_hwdata[14] and 17 more              word addresses, only
                                                                  htrans[1] matters, no
                                                                  field above bit 13
electrical port_buffers: 1644 ports meet logic with no buffer     Lane port buffers in a
           or pad between: ln_rx_data[0] and 1643 more            6 um band of rows west of
                                                                  the quads
ir         drop/VDD 2.0666 % (at most 2) at _36956_ (126.657,     Macro grid halo 0.5 um,
           231.39); drop/VSS 2.3817 % at u_tx_path.u_chan_buf.    macro straps 0.216 um,
           g_macro[1].u_sram.u_macro (120.58, 174)                M8 and M9 at 10.8 um
bench      run test=reset_fabric: transfer at hclk edge 1 after   The run tested the old
           hresetn: OKAY, 10 cycles                               rule for such transfers
========== ====================================================== ==========================

coverage, mutants and gatesim failed on the same run of the bench. The
lane ports were wired straight to the quads' pins as the plan had them,
because the quads buffer their own pins, but the top's sign-off reads a
quad as a block and sees no buffer. The band costs the block 2 um of width.

The lane band and the new grid were first placed with the top's logic free
to use the band and the channels between the quads. Hub registers were then
placed up to 60 um west in the channel between quads 1 and 2, and the
global route after placement overflowed on 1,376 gcell edges. Soft
blockages over the band and the channels brought that back to 3 edges.

The table below gives the top before and after these fixes, at the slow
corner in func mode after extraction, and the drop from a run of the power
and drop checks alone.

==============  ============  ===========  ==========  ============  ============
Layout          Setup WNS     Hold WNS     SLVT        Drop VDD      Drop VSS
==============  ============  ===========  ==========  ============  ============
signoff-02      +76.1 ps      +8.0 ps      10.1%       2.07%         2.38%
After fixes     +17.7 ps      +10.0 ps     5.6%        1.34%         1.45%
==============  ============  ===========  ==========  ============  ============
