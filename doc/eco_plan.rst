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
4. A seen lane whose count becomes full at an edge at which the round is
   open, the closing edge included, is marked.
5. If the round closes fewer than 2 x MF_LEN core_clk cycles after the edge
   that opened it, the LANE_AHEAD bit of every marked candidate is set at
   the closing edge. The next first payload word opens the next round.
6. A round still open 2 x MF_LEN cycles after it opened is dropped with
   its marks, and the next first payload word opens a new round. A round
   is also dropped when the search leaves SEARCH (alignment goes on, or a
   lost lock or a confirmed mask restarts it).

A lane exactly 62 words ahead of the latest lane reaches a full count in
the edge in which the latest lane writes its first payload word, which
closes the round (ilkn Specification, section 4.3), so its bit is set. A
lane 62 words less one cycle ahead is full one edge after the round has
closed, and no bit is set, which matches the skew tolerance. A round that
opens in the middle of the enabled lanes lasts nearly a metaframe, so it is
dropped, and the following round opens at the earliest lane.

2 x MF_LEN cycles are 0.373 metaframes of words. A lead of d words over the
latest lane, with the enabled lanes behind the lead spread over s words,
sets the bits of the leading lanes when d + s is less than 0.373 x MF_LEN,
and sets no bit from there up to 0.627 x MF_LEN. At MF_LEN 128 no lead of 62
words or more sets a bit, because such a round lasts more than 47.7 words.
The second case of the table (a lead of MF_LEN - 62 words or more, which
looks like a lane behind) lets the search end, so no bit is set.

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
rx_align       round state: open flag, seen and marked bits per lane, a 15-bit cycle
               count; the LANE_AHEAD bits; MF_LEN and a clear per lane as new inputs
csr            write decode of the clear, a read hit flag and the read join
rx_path        passes the LANE_AHEAD bits, the clears and MF_LEN
ilkn_top       connects them
=============  =====================================================================

3 Cells
=======

The new flip-flops are counted from the RTL, and the gates from the
synthesis of the same logic in release 1.0 terms, about four gates a
flip-flop for counters and comparators. The table below gives the estimate,
which the ECO's goals bound.

====================================  ==========  =====  ==================
Logic                                 Flip-flops  Gates  Comment
====================================  ==========  =====  ==================
round open, seen, marked (1 + 2 x 12)  25          75     per-lane AND-OR
round cycle count and its limit        15          60     incrementer, compare
LANE_AHEAD, set and clear              12          36
read hit flag and decode               1           8
read join into reg_rdata[11:0]         0           12     one AO21 a bit
buffers and hold cells after repair    0           40
Total                                  53          231    284 cells
====================================  ==========  =====  ==================

The ECO's goal on cells added is 400, which leaves room for the timing
repair around the new logic, and on cells removed and moved is 0. The new
cells take about 30 um2 at the top's cell sizes, against about 12,000 um2
of free rows in the top's strip.

4 Read Data
===========

The flat worst setup path (+5.7 ps, run flat-02) runs from quad 0's counter
output into u_csr.counter_value, ahead of the register read mux. The new
register joins after that flip-flop. A read hit flag is loaded one edge
before the last cycle of an access to LANE_AHEAD, and each of bits 11:0 of
reg_rdata takes an AO21 at its data input: the released input ORed with the
hit flag ANDed with the LANE_AHEAD bit. The flag is 0 outside that cycle,
so every other read, and every write, returns what release 1.0 returns.
The AO21 lengthens only the paths into reg_rdata, which leave a full core
cycle from counter_value and the other registers, and the path from
tq_cnt_data into counter_value is not touched.

5 Scan
======

The 53 new flip-flops are scan flip-flops on core_clk. They form one
segment, in placement order, that is inserted into the top's core chain
whose flip-flops lie nearest to them: the connection from one flip-flop of
that chain to the next is cut, and the segment stands between them. The
chain keeps its scan_in and scan_out ports and grows by 53. The project's
scan shift check reads the chain order from the ECO's database, so it
covers the new order.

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
clock_tree      except the new flip-flops, which are new sinks of existing leaf nets
==============  =======================================================================

The netlist and logic items cannot hold, since the ECO changes logic. equiv
compares the ECO's netlist with the synthesized patched RTL, and rtl with
the patched RTL.

7 ECO Stage
===========

The stage runs on the released database (final.odb) of ilkn_top.

1. The patched RTL is synthesized by the release's synthesis script.
2. The fan-in cones of the new flip-flops are copied from that netlist
   into the database, down to registers and ports that exist there by
   name. The AO21 joins are added by script, since the read mux is
   already in the database.
3. The new flip-flops become scan flip-flops and are stitched as in
   section 5.
4. New cells are placed near their pins and legalized with every released
   cell locked. The fillers that they displace are removed.
5. Only nets that meet a new or changed cell are routed again.
6. The database is extracted, setup and hold are repaired on the paths
   through the new cells with released cells kept in place, and the final
   views are written.

8 Tests
=======

The unit testbench of rx_align checks the bits: exactly the far lane for a
lane 70 words and one exactly 62 words ahead, no bit for 62 words less one
cycle, no bit for a disabled lane, and set over clear in one edge. The top
testbench gains a run on the patched design that puts one lane 70 words
ahead under traffic, reads LANE_AHEAD, disables the lane with LANE_MASK at
the far end, sees the link align, clears the bit and reads it clear. Each
new check is run once on release 1.0 and must fail there.
