..
   -----------------------------------------------------------------------------
   ilkn16-place-01.rst : first placements of the 16-lane top
   -----------------------------------------------------------------------------

================================================
Run ilkn16-place-01: first placements of the top
================================================

The top of ilkn16 was synthesized against the quad of run ilkn16-layout-01
and placed by the layout stages of release 1.x (``make place-top``, 8
threads), with the signal wire estimate measured on the routed 1.x top (run
ilkn16-wire-01). The outline comes from the netlist: the stack of four
99.09 x 99.36 um quads with channels of 8.17 um is 422.3 um tall, and the
strip east of them is as wide as the top's own area at 52% (31.0 um) or as
the channel-buffer macros and a band of logic beside them, whichever is
wider.

The first placement kept release 1.x's two-by-two cluster of channel-buffer
macros at mid-height. The cluster and its 8 um band of logic set the strip at
40.7 um, as in 1.x, and with the wider quads the block came to 150.0 x
424.4 um, 2.83:1, under the aspect goal of 2.85 to 3.15. The macros now
stand in two columns of two against the east edge, one just south and one
just north of the user pins' middle third (commit a6d4611), so that no user
pin faces a macro, which was the cause of run route-03. The strip then takes
its width from the area, 31.0 um, and the block was 140.3 x 424.4 um,
3.03:1. The global route of that build overflowed beside the macro columns,
and the band west of them was widened to 20 um (run ilkn16-route-01), which
gives the outline at commit b9f6d3a: a strip of 36.4 um and a block of
145.6 x 424.4 um, 2.91:1.

The table below gives the layout's figures after the placement stage, at SS
in func mode with ideal clocks, OCV and uncertainty, with the scan flops and
clock gates in. The strip's utilization counts the standard cells east of
the quads over the strip (from the quads' east edge to the core's), less
the macros.

==========================  =========  =========  =========  ==========  ========
Floorplan                   Before     After      Hold (ps)  Strip util  Aspect
                            repair     repair
==========================  =========  =========  =========  ==========  ========
two-by-two cluster, 40.7    -155.6     +44.2      +21.4      n/a         2.83
two columns, strip 31.0     -143.5     +38.8      +20.9      52.8%       3.03
two columns, strip 36.4     -159.0     +55.9      +21.0      45.0%       2.91
==========================  =========  =========  =========  ==========  ========

Placed timing is within the aim of -50 ps at both levels (quad +45.4 ps,
run ilkn16-layout-01). Before repair the worst paths run from quad 2 to the
lane port ln_tx_valid[11] and from the reset ports, and setup repair closes
them by sizing and buffering, so no RTL change was called for at placement.
The framer's row register into quad 3, release 1.x's worst path, is not
among the ten worst.

The top's layout buffers after placement, against release 1.x's top (run
ilkn16-wire-01) and with the measured wire estimate in both cases of the
derivative, are given below.

=====================  =================  =============  =============
Reason                 release 1.x        ilkn16, 31.0   ilkn16, 36.4
=====================  =================  =============  =============
port                   2,274              2,796          2,801
global placement       10,783             11,595         11,398
repair_design          1,050              366            479
tie cells              325                324            324
setup repair           0                  1,137          1,332
=====================  =================  =============  =============

repair_design added about half as many buffers as in 1.x (366 and 479
against 1,050), as the measured wire estimate intended. Timing-driven global placement adds as many as in
1.x, and the clock tree stage takes a quarter of them out again.
