..
   -----------------------------------------------------------------------------
   eco_plan.rst : plan of the LANE_AHEAD functional ECO, release 1.1
   -----------------------------------------------------------------------------

=================================
ilkn ECO Plan: Lane Ahead Status
=================================

1 Change
========

Release 1.1 adds one register, LANE_AHEAD, to release 1.0 as a functional
ECO on the routed database. It names each enabled lane that holds the
alignment search because it is 62 words or more ahead of the latest enabled
lane (the first case of the table in the ilkn Interface Specification,
section 4.2). Without it software cannot tell which lane is too far ahead
and the far end has to disable lanes one at a time. Every other register,
port, port timing, latency and reset behaviour stays as released.

===========  ============  ======  =====  ================================================
Address      Name          Access  Reset  Fields
===========  ============  ======  =====  ================================================
0x030        LANE_AHEAD    RO/W1C  0      [N-1:0] lane l held the search 62 words or more
                                          ahead of the latest enabled lane
===========  ============  ======  =====  ================================================

1.1 When a Bit Is Set
---------------------

The search counts, for each lane, the words that the lane has written since
its first payload word, and a count of 63 is full (ilkn Specification,
section 4.3). A full count before the latest lane has written its first
payload word means that the lane has filled its deskew buffer to the limit
while the search waits. Since metaframes carry no number, "latest" needs a
starting point. The status logic therefore groups first payload words into
rounds, and only rounds shorter than two metaframe periods of words, by
far, decide.

1. Rounds run only while the search is in its SEARCH state. The lanes of a
   round are those of the search set that RX_MASK enables (the candidates
   of the search).
2. A round opens at an edge at which one or more candidates write their
   first payload word while no round is open. Those lanes are seen.
3. A lane that writes its first payload word while the round is open is
   seen. The round closes at the edge at which every candidate has been
   seen.
4. If the round closes fewer than 43/16 x MF_LEN core_clk cycles after the
   edge that opened it (half a metaframe, 2.68 x MF_LEN cycles, rounded
   up), the LANE_AHEAD bit is set at the closing edge for every seen
   candidate whose count is full after that edge. The next first payload
   word opens the next round.
5. A round still open 43/16 x MF_LEN cycles after it opened is dropped, and
   the next first payload word opens a new round. A round is also dropped
   when the search leaves SEARCH (alignment goes on, or a
   lost lock or a confirmed mask restarts it).

A lane whose count fills while the round is open stays full until its next
first payload word, a metaframe later, so the state of the counts at the
closing edge is enough. A lane exactly 62 words ahead of the latest lane
reaches a full count in the edge in which the latest lane writes its first
payload word, which closes the round (ilkn Specification, section 4.3), so
its bit is set. A
lane 62 words less one cycle ahead is full one edge after the round has
closed, and no bit is set, which matches the skew tolerance. A round that
opens in the middle of the enabled lanes lasts nearly a metaframe, so it is
dropped, and the following round opens at the earliest lane.

Only the round that opens after the largest gap between first payload
words can close within half a metaframe. A lead of 62 words or more that
keeps the round within half a metaframe therefore names the leading lanes
at every length: 62 and 63 words at MF_LEN 128, up to about 1,000 words at
MF_LEN 2048. Beyond half a metaframe the round from the other side is the
shorter one, and the lanes behind are named, which is the same skew seen
from them. A lane within one cycle of 62 words writes some rows one edge
late, so its bit may be set in one search and the link may still align in
a later one. The bits are therefore read while STATUS bit 0 is 0. The
second case of the Interface Specification's table starts at a lead of
MF_LEN - 61 words, which looks like a lane behind by less than 62 words,
lets the search end and sets no bit.

1.2 Clear, Resets and Access Order
----------------------------------

A write with bit l set clears bit l. A set and a clear of one bit at the
same core_clk edge leave the bit set, so that no event is lost. core_rst_n
clears every bit and drops the round. hresetn alone changes nothing in the
core domain, and a read in flight behaves as for every other register. A
read samples LANE_AHEAD at one core_clk edge and returns the value before
or after a change at that edge, never a mix.

2 Units and Levels
==================

The alignment search (rx_align) and the registers (csr) are both in the
top's own logic, so only ilkn_top changes. ilkn_quad keeps its released
netlist, layout and views, and the top's ECO reads them unchanged.

=============  =====================================================================
Unit           Change
=============  =====================================================================
rx_align       round state: open flag, a seen bit per lane, a 15-bit cycle
               count and its limit; the LANE_AHEAD bits; MF_LEN and a clear per lane
               as new inputs
csr            write decode of the clear, a read hit flag and the read join
rx_path        passes the LANE_AHEAD bits, the clears and MF_LEN
ilkn_top       connects them
=============  =====================================================================

3 Cells
=======

The new flip-flops are counted from the RTL. The gates are those of the
fan-in cones of the new flip-flops in the synthesis of the patched RTL,
which the ECO stage copies (section 7). The table below gives the counts
of the patch of this release and what the layout adds to them.

====================================  ==========  =====  =========================
Logic                                 Flip-flops  Gates  Comment
====================================  ==========  =====  =========================
round open and seen                   13                 1 + 12
round cycle count and limit           30                 15 + 15, limit registered
LANE_AHEAD and read hit flag          13                 12 + 1
cones of the new flip-flops                       393    from the synthesis
read join into reg_rdata[11:0]                    24     a NOR2 and an OR2 a bit
clock buffer copies                               7      at most 24 sinks each
repair of the new logic                           240    at most 60% of the cones
Total                                 56          664    720 cells
====================================  ==========  =====  =========================

The count of the cones follows from the RTL, about seven gates a flip-flop,
most of them in the two 15-bit comparisons and the 15-bit incrementer.
The repair allowance covers buffers on the wires from the registers at the
north end to the hub and the upsizing of cells that synthesis sized for its
fan-out estimate. The ECO's goals are at most 800 cells added, and no cell
removed or moved. The new cells take about 65 um2, against about 7,800 um2
of free rows in the top's strip.

Every net that meets a new, resized or moved cell is routed again: the
cones' own nets (about 500), the released leaves and clock parents that
gain loads (about 200), and the repair's nets, about 1,000 in all. The
router also takes up and routes again the released wires in the regions
that it opens for them, about three for each net routed again in the trial
runs of the stage. The goal on nets rerouted is therefore 4,500, about 7%
of the top's 68,700 nets.

4 Read Data
===========

The flat worst setup path (+5.7 ps, run flat-02) runs from quad 0's counter
output into u_csr.counter_value, ahead of the register read mux. The new
register joins after that flip-flop. A read hit flag is loaded one edge
before the last cycle of an access to LANE_AHEAD, and each of bits 11:0 of
reg_rdata takes the released input ORed with the hit flag ANDed with the
LANE_AHEAD bit, as a NOR2 of the flip-flops' inverted outputs and an OR2.
The flag is 0 outside that cycle, so every other read, and every write,
returns what release 1.0 returns. The join lengthens only the paths into
reg_rdata, which leave a full core cycle from counter_value and the other
registers, and the path from tq_cnt_data into counter_value is not touched.

5 Clock and Scan
================

Each new flip-flop takes the clock of the nearest released flip-flop that
synthesis put on the same clock. Where four or more new flip-flops share
one leaf, they get a copy of that leaf's buffer on the same parent net,
with at most 24 sinks, so that the released sinks of the leaf keep their
load and the new ones the leaf's latency. A new flip-flop takes scan_en
from the same neighbour, at a leaf of scan_en's buffer tree.

The 56 new flip-flops are scan flip-flops on core_clk. Once placed they form
one segment, in nearest-neighbour order, that is cut into the top's core
chain at the released flip-flop nearest to them: the link from that
flip-flop to the next is cut, and the segment stands between them. The
chain keeps its scan_in and scan_out ports and grows by 56, which lengthens
its shift by about 4% against the other core chains. The project's scan shift check traces the chains in the
ECO's netlist, so it covers the new order.

6 Frozen Items
==============

The ECO's sign-off configuration starts from the released routed database
of ilkn_top and keeps the items below. Each exception gives its reason.

==============  =======================================================================
Item            Kept
==============  =======================================================================
ports           every port, its direction and width
pins            pin shapes
pin_order       edge and order of the pins
outline         die and core
placement       no released cell moved or removed
clock_tree      except the new flip-flops and buffer copies, new sinks and cells of it
==============  =======================================================================

The netlist and logic items cannot hold, since the ECO changes logic. equiv
compares the ECO's netlist with the synthesized patched RTL, and rtl with
the patched RTL. Filler cells are removed and placed again around the new
cells, as in the release's own ECO stage.

7 ECO Stage
===========

The stage runs on the released database (final.odb) of ilkn_top, and its
steps are these.

1. The patched RTL is synthesized by the release's synthesis script.
2. The fan-in cones of the new flip-flops are copied from that netlist
   into the database, down to registers, named cells and ports that exist
   there. A register whose name differs only in the kind that synthesis
   appends to it is the same register. The read joins are added by script.
3. Each new cell is placed at the mean of the cells that share its nets,
   and legalized with every released cell locked.
4. Clock, scan_en and scan chain are connected as in section 5. A new pin
   on a leaf that the layout buffered (the synchronized core reset, for
   one) joins the nearest net of that buffer tree whose released paths
   keep 100 ps of setup slack, never the root.
5. The new logic is repaired on placement parasitics, routed, extracted
   and repaired again. Each repair runs with every released cell and every
   net that a released cell drives held, so that only new cells change.
6. Only nets that meet a new, resized or moved cell are routed again.
7. The release's repair stages run on the result in both modes at both
   corners, with their margins set below the released slack (setup 0,
   hold 10 ps), so that only paths that the ECO made worse are repaired.
   The release's finishing and view stages follow.

8 Tests
=======

The unit testbench of rx_align checks the bits: exactly the far lane for a
lane 70 words and one exactly 62 words ahead, no bit for 62 words less one
cycle, no bit for a disabled lane, and set over clear in one edge. The top
testbench gains a run on the patched design that puts one lane 70 words
ahead under traffic, reads LANE_AHEAD, disables the lane with LANE_MASK at
the far end, sees the link align, clears the bit and reads it clear. Each
new check is run once on release 1.0 and must fail there.
