..
   -----------------------------------------------------------------------------
   ilkn16_plan.rst : plan of the 16-lane derivative ilkn16
   -----------------------------------------------------------------------------

=======================================
ilkn16 Plan: the 16-Lane Derivative
=======================================

1 Design
========

ilkn16 is the controller of the ilkn Specification built at the planned four
lanes per quad: 16 lanes, 16 deskew macros and 4 channel-buffer macros. It
carries release 1.1's function, the LANE_AHEAD register included, and a
register crossing that stays safe when either side is reset in any phase of
a transfer (review finding E8). Only at 16 lanes does the link carry the full
rate of the requirements, 16 x 25/134 = 2.985 lane words a cycle, or 2.889
payload words a cycle against the user bus's 4.

The levels are ilkn16_quad, placed four times, and ilkn16_top. Clocks,
modes, port prefixes, latency bounds and every target of the requirements
are those of release 1.x. Releases 1.0 and 1.1 are rebuilt from their
release commits and are not changed.

2 Units
=======

Every unit takes its size from LANES_PER_QUAD = 4 in the package. The table
below gives the change in each unit against release 1.1.

=============  =====  ========================================================
Unit           Level  Change at 16 lanes
=============  =====  ========================================================
tx_ingress     top    none
chan_buf       top    none (four 128x64 macros, two bursts for each of 8 channels)
tx_sched       top    none
tx_framer      top    four row groups of four words instead of three
tx_rotator     top    four slices of four lanes; a lane's row position counts
                      the enabled lanes below it, up to 15
tx_lane        quad   four per quad instead of three
rx_lane        quad   four per quad; one scan chain per lane band, four a quad
deskew         quad   four 64x64 macros a quad, a full two-by-two cluster
rx_align       top    reference search and LANE_AHEAD over 16 lanes
rx_destripe    top    a row leaves over four cycles, quad q in cycle q; lane l
                      keeps segment l mod 4, which is its place in its quad
rx_deframer    top    none
csr            top    LANE_MASK, RX_MASK and LANE_AHEAD of 16 bits; counters of
                      16 lanes; crossing fix of finding E8
ahb_slave      top    crossing fix of finding E8
=============  =====  ========================================================

The diagnostic word carries the announced mask in bits 57:42. The scan
chains are four per quad and five of the top's own, 21 in all.

3 Latency
=========

The transmit pipeline keeps its edges (ilkn Specification, section 3.4), so
the bound of 13 keeps its spare edge. On the receive side the row of the
reference lane's quad leaves first, and the word of lane l leaves
floor(l/4) edges after it, so lane 15 leaves three edges after lane 0
instead of two. With the read two edges after the reference lane's write at
minimum fill, the latest lane is sampled at edge 14 against the bound of
15, one edge to spare. The spread stays 0, because a lane's segment and
cycle never depend on the mask.

4 Lane Signals and Data Flow
============================

Each quad has 4 x 64 transmit word bits and 4 x 64 receive word bits at its
east edge, with their control bits, 2,100 signals over the four quads. They
are kept local to their quad as in release 1.x:

* Transmit. The framer drives one row group of four words at a time onto a
  bus of 4 x 64 data and 4 control wires that runs north and south from the
  hub. A rotator slice beside each quad takes from it the words of its own
  lanes into the lane holding registers.
* Receive. Lane l drives segment l mod 4 only in its own cycle of the row,
  so the four lanes of a quad drive the four segments together and the
  quads take turns. The south pair of quads and the north pair each OR
  their words onto one four-word bus, which is registered at the hub.

About 280 wires run along the stack each way instead of 2,100. The hub
(framer, scheduler, deframer, rx_align and the channel buffer) stands beside
the channel between quads 1 and 2, next to the user pins in the middle third
of the east edge. The AHB slave and the registers sit at the north end.

5 Floorplan
===========

The outline is derived from the first synthesis by the floorplan scripts, as
in release 1.x. The first synthesis gives a quad of 23,846 cells, 4,072 um2
of cells and 936 um2 of macros, so a square core at 52% is 98.0 x 98.3 um
and the die 99.1 x 99.4 um. Four quads with channels of 8 um make a stack
of about 422 um. At about 3:1 the block is about 141 um wide, so about
42 um of the width lies outside the quads: the band of lane port buffers
west of them (6 um), the quads' halo, and a strip of about 34 um east of
them for the top's own logic and the channel-buffer cluster (17 x 67 um).
Release 1.x had about 51 um outside its 83 um quads.

The top's own logic grows little with the lane count, while the strip is
about a fifth narrower, so the strip is placed at a higher density than in
release 1.x. Its utilization is stated with the first placement. If the
strip cannot hold the logic at the placement density, the block widens
within the aspect goal (2.85 to 3.15), which allows a strip of about 25 to
39 um.

6 Layout Buffering
==================

About 29,000 of the 1.x top's 63,906 routed cells are layout buffers, and
16,213 of them were added by slew repair at placement, with the kit's
default signal wire estimate. That estimate is an average of all layers and
is far more resistive than the upper layers on which the top's long nets are
routed. The derivative:

1. derives the signal wire estimate of each level from the layers on which
   the long nets of the routed 1.x layout lie, measured by a script on that
   layout;
2. buffers every port once, as in release 1.x;
3. counts the layout's buffers by reason (port, slew and load repair, setup
   repair, hold repair, clock tree, ECO) after every stage at both levels,
   and compares the counts with release 1.x in the run records.

The aim is fewer than half of 1.x's slew repair buffers at placement, with
no slew or capacitance miss at sign-off.

7 Timing
========

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
must be within about 5% of the period (worst slack -50 ps or better) at
both levels before the clock tree is built. The longest paths of release
1.x ran from the framer's row register into the farthest quad (+11.2 ps at
sign-off). The stack is about 10% taller, so these paths are the first
suspects. A path that misses is shortened in the RTL, inside the latency
budgets: transmit has one edge to spare and receive one. The register that
a spare edge buys is placed at the quad's slice, not at the hub.

8 Tests
=======

The top testbench runs its twelve runs at 16 lanes: the workload with all
16 lanes enabled and at least 11,400 Mb/s per lane, both latencies with a
spread of 0, and mask switches that move lanes of every quad. The
lane_ahead run and the unit benches run at 16 lanes. The crossing bench
runs at hclk 4.0, 1.1 and 9.3 ns with a directed case of finding E8 that
fails on release 1.1's handshake.
