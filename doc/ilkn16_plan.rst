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
csr            top    LANE_MASK, TX_MASK, RX_MASK, LANE_LOCK, ALIGN_SET and
                      LANE_AHEAD of 16 bits; counters of 16 lanes; crossing
                      fix of finding E8
ahb_slave      top    crossing fix of finding E8
=============  =====  ========================================================

The diagnostic word carries the announced mask in bits 57:42. The scan
chains are four per quad and five of the top's own, 21 in all.

The register crossing becomes a toggle handshake. The AHB side issues a
request by inverting its request bit and then always waits for the core's
answer, an inversion of the acknowledge bit with an error bit beside it.
The core answers every request once: while it is in reset it absorbs the
request without performing it and answers with the error bit set, and out
of reset it performs the access and answers without it. No request is
performed twice or after its ERROR, and no answer can meet a later request.
The outcome of each phase of a transfer under either reset is given in the
ilkn Interface Specification, section 5.

3 Latency
=========

The transmit pipeline keeps its edges (ilkn Specification, section 3.4), so
the bound of 13 keeps its spare edge. On the receive side quad 0's lanes
leave first, whatever the reference lane, and the word of lane l leaves
floor(l/4) edges after them, so lane 15 leaves three edges after lane 0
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
in release 1.x. The first synthesis gives a quad of 23,842 cells, 4,072 um2
of cells and 936 um2 of macros, so a square core at 52% is 98.0 x 98.3 um
and the die 99.09 x 99.36 um (run ilkn16-synth-01). With a top of 36,310
cells of its own the block has 131,678 cells, 16.5% over the requirements'
estimate of about 113,000, which plans these four lanes per quad.

Four deskew macros need a column of 118.2 um, which a square quad cannot
hold. Folded into a two-by-two cluster in the middle of the east edge they
stood between the lane logic and the east pins, and the global route
overflowed on M6 over them. They therefore stand in one row along the south
edge of the quad, against its east edge, in lane order from the west, and
the pins of both edges stand above the row (run ilkn16-layout-01). The
quad's pins then take 68 um of each edge.

Four quads with channels of 8.17 um make a stack of 422.3 um. Release 1.x's
two-by-two cluster of channel-buffer macros with its 8 um band of logic
would set the strip east of the quads at 40.7 um and the block at 2.83:1,
under the aspect goal. The channel buffers therefore stand in two columns of
two against the east edge, one just south and one just north of the user
pins' middle third, so that no user pin faces a macro. The strip's width is
the larger of the top's own area at 52% (31.0 um) and the macro column with
a band of 20 um beside it, which carries the hub's buses to the north and
south quads past the macros (run ilkn16-route-01). The table below gives
the outline of commit b9f6d3a.

==============================  ====================================
Item                            Value
==============================  ====================================
Quad                            99.09 x 99.36 um, 9,846 um2, 1.003:1
Block                           145.64 x 424.44 um, 61,815 um2, 2.91:1
Channels between quads          8.17 um
Strip east of the quads         36.4 um, 45% utilized at placement
Outside the quads               46.5 um of the block's width
==============================  ====================================

The strip's utilization counts the standard cells east of the quads over
the strip less the macros. Release 1.x had about 51 um of its width
outside its 83 um quads.

6 Layout Buffering
==================

About 29,000 of the 1.x top's 63,906 routed cells are layout buffers. The
measurement of its routed databases (run ilkn16-wire-01) shows that 15,624
of them were added by setup repair in the route stage, on the global
route's parasitics, and only 1,050 by slew and load repair at placement,
with the kit's default signal wire estimate. That estimate is an average of
all layers and is far more resistive than the upper layers on which the
top's long nets are routed. The derivative:

1. estimates signal wires on each level from the layers on which the long
   nets of the routed 1.x layout lie (0.65 of the kit's resistance at the
   top, 0.71 in the quad);
2. buffers every port once, as in release 1.x;
3. counts the layout's buffers by reason (port, global placement, slew and
   load repair, setup repair, hold repair, clock tree, ECO) after every
   stage at both levels, and compares the counts with release 1.x in the
   run records.

The first full pass has 23,178 layout buffers at the top against 29,147,
with 383 from slew and load repair and 6,021 from setup repair (run
ilkn16-route-01). At the RTL freeze the top has 16,490, with 358 from slew
and load repair and 188 from setup repair, and the quad 4,929 against
3,591 (run ilkn16-signoff-02).

7 Timing
========

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty,
must be within about 5% of the period (worst slack -50 ps or better) at
both levels before the clock tree is built. The longest paths of release
1.x ran from the framer's row register into the farthest quad (+11.2 ps at
sign-off). The stack is about 10% taller, so these paths are the first
suspects. A path that misses is shortened in the RTL, inside the latency
budgets: transmit has one edge to spare and receive one. The register that
a spare edge buys is placed at the quad's slice, not at the hub. The first
placements met the aim without an RTL change, the quad at +45.4 ps and the
top at +55.9 ps after placement's repair (runs ilkn16-layout-01 and
ilkn16-place-01).

8 Tests
=======

The top testbench runs its twelve runs at 16 lanes: the workload with all
16 lanes enabled and at least 11,400 Mb/s per lane, both latencies with a
spread of 0, and mask switches that move lanes of every quad. The
lane_ahead run and the unit benches run at 16 lanes. The crossing bench
runs at hclk 4.0, 1.1 and 9.3 ns with a directed case of finding E8 that
fails on release 1.1's handshake.
