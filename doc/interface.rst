..
   -----------------------------------------------------------------------------
   interface.rst : ports, registers and access rules of ilkn
   -----------------------------------------------------------------------------

============================
ilkn Interface Specification
============================

1 Conventions
=============

Lane l of a lane vector sits in bits 67l+66 to 67l of the data ports and in
bit l of the strobes. Every ln\_ and us\_ port is timed on the rising edge
of core_clk, and every ahb\_ port on the rising edge of hclk. An input is
sampled at the edge, and an output is driven from a register that changes
after the edge. No output depends combinationally on an input. The protocol
that these ports carry is defined in the ilkn Specification, sections 4
to 6.

Widths are given for LANES_PER_QUAD = 4 (NUM_LANES = 16). Lane vectors scale
with NUM_LANES, and the scan vectors of ilkn16_top have
4 x LANES_PER_QUAD + 5 bits.

The Reset column gives the value of an output while the reset of its domain
is asserted. The output takes it at the first edge of its clock after the
reset asserts, because the reset synchronizer asserts at once and the
registers clear at that edge. It keeps that value while its logic is held in
reset after the reset port rises, which is two more edges in the top logic
and the AHB slave and three in the quads. ahb_hreadyout is the exception
given in section 2.5.

2 ilkn16_top Ports
==================

2.1 Clocks, Resets and Test
---------------------------

The clock, reset and test ports are listed in the table below.

=============  ===  =====  ========================================================
Port           Dir  Width  Function
=============  ===  =====  ========================================================
core_clk       in   1      1.0 GHz in func, 200 MHz in shift
hclk           in   1      250 MHz in func, 200 MHz in shift, asynchronous to
                           core_clk
core_rst_n     in   1      core reset, active low, asserted asynchronously
hresetn        in   1      AHB reset, active low, asserted asynchronously,
                           released synchronously to hclk
scan_en        in   1      scan shift enable, also the clock gates' test enable
test_mode      in   1      1 in shift mode: resets follow their ports directly
scan_in        in   21     chain inputs (quad q on bits 4q+3 to 4q, top core
                           chains on 19 to 16, top hclk chain on 20)
scan_out       out  21     chain outputs, same order, 0 in the RTL
=============  ===  =====  ========================================================

In func, scan_en and test_mode must be 0.

2.2 Lanes
---------

The lane ports face the PHY gearboxes on the west edge and are listed in the
table below.

============  ===  ==========  ===========  ==================================================
Port          Dir  Width       Reset        Function
============  ===  ==========  ===========  ==================================================
ln_tx_data    out  67 x 16     0            word for the transmit gearbox, meaningful while
                                            ln_tx_valid is high
ln_tx_valid   out  16          0            word presented, in cycles floor(134k/25) of every
                                            134-cycle period (k = 0 to 24), on all lanes at
                                            once
ln_rx_data    in   67 x 16                  word from the receive gearbox
ln_rx_valid   in   16                       word present, 25 in every 134 cycles, each lane
                                            at its own phase, gaps of 5 or 6 cycles
ln_rx_slip    out  16          0            one-cycle pulse: shift that gearbox's word
                                            boundary by one bit
============  ===  ==========  ===========  ==================================================

The gearbox samples ln_tx_data at the edge that ends a cycle with
ln_tx_valid high. ln_tx_data holds its last word while ln_tx_valid is low.
Edge 0 is the first core_clk edge that samples core_rst_n high (test_mode
0). The gearbox then samples the k-th word after reset (k = 1, 2, and so on)
at edge floor(134k/25) + 15, the first one at edge 20. The first word is
word 0 (synchronization) of a metaframe on every lane. While MF_LEN keeps
its value, word w of metaframe m is the word k = m x MFL + w + 1.

ln_rx_slip rises at the edge after the one that samples the word with the
invalid header and stays high for one cycle. Two ln_rx_slip pulses of one
lane are at least 5 words apart.

ln_tx_valid and ln_rx_slip come from the quads, which register the core
reset once more for its release. Like every other registered output they
are low from the first core_clk edge after core_rst_n asserts.

2.3 Transmit User Bus
---------------------

The transmit user bus is listed in the table below.

============  ===  =====  ======  =======================================================
Port          Dir  Width  Reset   Function
============  ===  =====  ======  =======================================================
us_tx_valid   in   1              beat present
us_tx_ready   out  8      0       one bit per channel: the block takes a beat of that
                                  channel at this edge
us_tx_data    in   256            four 64-bit words, word 0 in bits 63:0, sent first
us_tx_sop     in   1              first beat of a packet
us_tx_eop     in   1              last beat of a packet
us_tx_bytes   in   5              valid bytes of the last beat, 0 means 32, from word 0
                                  byte 0 on
us_tx_err     in   1              packet is sent with EOP with error (last beat only)
us_tx_chan    in   3              channel of the beat
us_fc_xoff    in   8              near end's flow-control state per channel, 1 = off
============  ===  =====  ======  =======================================================

A beat moves at an edge where us_tx_valid and us_tx_ready[us_tx_chan] are
both high. A beat that is not taken may be changed or withdrawn in the next
cycle, because ready is given per channel. The beats of one packet use one
channel and come in order, and beats of different channels may interleave.
Every beat other than the last of a packet carries 32 bytes. us_tx_bytes and
us_tx_err are used only with us_tx_eop. A packet with us_tx_err is sent with
the same data words as without it. us_fc_xoff is a level, sampled for
each control word at the edge given in the ilkn Specification, section 5.8.

us_tx_ready is driven by a register. It is low from the first core_clk edge
after core_rst_n asserts until the core leaves reset, and a beat offered in
the cycle of the assertion is taken and lost (section 5).
us_tx_ready[c] is high in the cycle that ends with edge E exactly when both
of these conditions hold:

* Room. B + I + R + 1 <= 16, where B is the number of channel c beats held
  in chan_buf in the cycle that ends with edge E-1, I is 1 if a beat of
  channel c was taken at edge E-2, and R is us_tx_ready[c] in the cycle that
  ends with edge E-1. A beat that takes the bypass is never held in chan_buf.
* Window. A beat taken at edge E can place its first data word in a payload
  slot that the gearbox samples by edge E+12. The condition is given in the
  table below, where G is the edge at which the gearbox samples a payload
  word (word 3 to MFL-2 of a metaframe) and N is the number of lanes in the
  TX_MASK that stripes that word's row. The second row applies to N = 5, 9
  and 13.

==============  =================================================================
N               Condition
==============  =================================================================
1               two payload words with E+6 <= G <= E+12
N mod 4 = 1     at least one payload word with E+7 <= G <= E+12
any other       at least one payload word with E+6 <= G <= E+12
==============  =================================================================

The window depends only on the slot schedule, so it closes us_tx_ready on
all channels together. The first data word of a beat taken without
contention is sampled by the gearbox by edge E+12 (ilkn Specification,
section 3.4).

2.4 Receive User Bus
--------------------

The receive user bus has no back-pressure. It is listed in the table below.

============  ===  =====  ======  ========================================================
Port          Dir  Width  Reset   Function
============  ===  =====  ======  ========================================================
us_rx_valid   out  4      0       segment s holds a data word
us_rx_data    out  256    0       four 64-bit segments, segment 0 in bits 63:0
us_rx_chan    out  12     0       channel of segment s in bits 3s+2 to 3s: the
                                  data word's channel, or at a burst control
                                  word marker the channel of the burst that
                                  follows
us_rx_sop     out  4      0       segment s is a start marker
us_rx_eop     out  4      0       segment s is an end marker
us_rx_bytes   out  12     0       valid bytes of the packet's last word, bits 3s+2 to
                                  3s, 0 means 8
us_rx_err     out  4      0       error flag of the packet that ends at this marker
============  ===  =====  ======  ========================================================

Segment s of cycle c of a row carries lane 4c + s (c = 0 to 3 with 16
lanes). A row therefore takes four consecutive cycles, and rows follow the
reference lane's cadence of 5 or 6 cycles, so at least one cycle without a
row lies between them. Every field of a segment is 0 when the segment is neither a data word
nor a marker. The markers, the error flag, the start of the stream after
alignment and the words dropped when alignment is lost are specified in the
ilkn Specification, section 4.5. Every us_rx output is 0 from the third
core_clk edge after the link loses alignment until the stream is taken up
again.

An end marker ends the packet of the last data word shown before it, and
its us_rx_bytes and us_rx_err belong to that packet. For example, after a
data word of channel 2, a segment with us_rx_eop 1, us_rx_sop 1 and
us_rx_chan 5 ends the packet of channel 2 and starts one on channel 5.

2.5 AHB-Lite Slave
------------------

The AHB-Lite slave is listed in the table below.

==============  ===  =====  ======  =================================================
Port            Dir  Width  Reset   Function
==============  ===  =====  ======  =================================================
ahb_hsel        in   1              slave selected
ahb_haddr       in   12             byte address, bits 1:0 ignored
ahb_htrans      in   2              NONSEQ and SEQ start a transfer, IDLE and BUSY
                                    do not
ahb_hwrite      in   1              write
ahb_hsize       in   3              only 2 (word) writes change a register
ahb_hwdata      in   32             write data, in the data phase
ahb_hready      in   1              address phase is valid
ahb_hreadyout   out  1      1       transfer done
ahb_hresp       out  1      0       1 = ERROR
ahb_hrdata      out  32     0       read data, valid with ahb_hreadyout high
==============  ===  =====  ======  =================================================

A transfer starts at an hclk edge with ahb_hsel, ahb_hready and ahb_htrans
NONSEQ or SEQ. It takes wait states while the access crosses into the core
and back (section 4.3), and completes within 7 hclk cycles and 10 core_clk
cycles of its address phase, which is 10 hclk cycles at the hclk period of
4.0 ns. The data phase measured at 4.0 ns lasts 8 hclk cycles. IDLE and BUSY transfers complete with zero wait states and OKAY. The
ERROR response takes two cycles, the first with ahb_hresp high and
ahb_hreadyout low and the second with both high.

ahb_hreadyout is high while hresetn is low, and a master must keep
ahb_htrans IDLE then. A transfer whose address phase is sampled at the first
or second hclk edge after hresetn rises, while the reset synchronizer still
holds the slave, is taken. ahb_hreadyout is low from the next edge, and the
access is performed once the slave leaves reset. This transfer, and the
first one after an access interrupted by hresetn, completes within twice
that time, 20 hclk cycles at 4.0 ns, because it may wait for the core to
answer the interrupted access (section 4.3).

3 ilkn16_quad Ports
===================

3.1 Port List
-------------

ilkn16_quad has the ports listed in the table below, with L = LANES_PER_QUAD
and N = NUM_LANES. Every port is timed on core_clk.

================  ===  ======  =====  ==================================================
Port              Dir  Width   Reset  Function
================  ===  ======  =====  ==================================================
core_clk          in   1              clock
tq_rst_n          in   1              synchronized core reset, asserts the quad's
                                      reset at once, release one edge later
tq_lane_base      in   5              index of the quad's lane 0, tied to L x q
tq_cfg_mfl        in   14             metaframe length, a multiple of 64 from 128
                                      to 8192
ln_tx_data        out  67 x L  0      as at the top
ln_tx_valid       out  L       0      as at the top
ln_rx_data        in   67 x L         as at the top
ln_rx_valid       in   L              as at the top
ln_rx_slip        out  L       0      as at the top
tq_tx_word        in   64 x L         holding register input
tq_tx_ctrl        in   L              that word is a control word (header 10)
tq_tx_load        in   L              load the holding register at this edge
tq_tx_slot        in   1              common slot strobe
tq_tx_kind        in   3              kind of the slot's word, with tq_tx_slot
tq_tx_mask_next   in   N              mask for the diagnostic words
tq_link_up        in   1              link status for the diagnostic words
tq_rx_rd_en       in   L              read lane i's entry at this edge
tq_rx_rd_addr     in   6              deskew row address
tq_rx_word        out  64 x L  0      read data, zero outside the cycle after the read
tq_rx_ctrl        out  L       0      control flag of that entry, same timing
tq_rx_wr          out  L       0      lane writes a payload word at the next edge
tq_rx_wr_first    out  L       0      that write is the first payload word of a
                                      metaframe (address 0)
tq_rx_locked      out  L       0      lane metaframe-locked
tq_rx_mask        out  N       0      mask of a diagnostic word that passed CRC32
tq_rx_mask_valid  out  1       0      pulse: tq_rx_mask is new
tq_cnt_addr       in   6              {lane [2:0], counter [2:0]}
tq_cnt_clear      in   1              pulse: clear every counter of the quad
tq_cnt_data       out  32      0      selected counter
scan_en           in   1
test_mode         in   1
scan_in           in   L              one chain per lane band
scan_out          out  L              0 in the RTL
================  ===  ======  =====  ==================================================

Every tq\_ input is registered inside the quad before use, except
tq_tx_word, tq_tx_ctrl and tq_tx_load (loading the holding register
directly), tq_tx_slot and tq_tx_kind (used by the first transmit stage),
tq_rx_rd_en and tq_rx_rd_addr (going to the memories' read pins) and
tq_rst_n, whose fall resets the quad at the next edge and whose rise is
registered (rst_n = tq_rst_n & (reset_q | test_mode)). Every
tq\_ output is driven by a register. tq_rx_word and tq_rx_ctrl follow the
read enables and are 0 from the second edge after tq_rst_n falls.

3.2 Transmit Slot Timing
------------------------

When tq_tx_slot is sampled high at edge X, the lane's holding register as it
stands before edge X enters the scrambler stage at X. For a framing kind in
tq_tx_kind the lane's own framing word enters instead. The encoder and output
register take the word at X+1, and ln_tx_valid is high with the word during
the cycle after X+1, so the gearbox samples it at X+2. The holding register
must be loaded (tq_tx_load sampled high) at X-1 or earlier. A load at X
itself takes effect for the next slot, and the slot at X uses the old
content. A holding register that is not loaded again keeps its word, which
is then sent again in the next payload slot. tq_tx_slot is high in exactly
the cycles that make ln_tx_valid follow the 25-in-134 cadence.

Let X be the slot edge of word MFL-2. Each lane builds its diagnostic word
from tq_tx_mask_next and tq_link_up as sampled at edge X+1 and from its own
metaframe lock as it stands before edge X+2. tx_cadence holds
tq_tx_mask_next constant from edge X-1 until it issues the next word 0
(ilkn Specification, section 6.1).

3.3 Deskew Handshake Timing
---------------------------

Receive edges are counted from edge 0, at which the quad samples a word at
ln_rx_data. A payload word is written into the lane's deskew memory at edge
2, so tq_rx_wr[l] is high in the cycle that ends with edge 2, and
tq_rx_wr_first[l] is high with it when the write is the first payload word
of a metaframe (address 0).
tq_rx_locked[l] changes at edge 2 of the word that completes or ends
metaframe lock.

When tq_rx_rd_en[i] is sampled high at edge E, lane i of the quad reads
tq_rx_rd_addr at E. Its read data are registered at the quad's east edge at
E+1 and stand on its field of tq_rx_word and on tq_rx_ctrl[i] during the
cycle after E+1 only. For a row that the reference lane writes at edge W,
rx_align reads lane l = L x q + i at W + 2 + floor(l/4). There is one enable
per lane because the lanes of one quad can fall into two cycles of the row.
rx_align sets tq_rx_rd_addr of quad q at W + 1 + floor(L x q / 4) and holds
it until every lane of the quad has read the row.

The CRC32 check of a diagnostic word ends at edge 4. The quad reports one
mask per metaframe. tq_rx_mask takes the mask of the first diagnostic word
that passes CRC32 on a metaframe-locked lane of the quad, and
tq_rx_mask_valid is high for one cycle, both from edge 5 of that word. If
several lanes pass in the same cycle, the lowest-numbered lane's mask is
taken. The report is armed after reset and again by the next tq_rx_wr_first
of any lane of the quad. A quad reports a passing diagnostic word only if it
was armed before that edge, and a tq_rx_wr_first in the edge of a report
does not arm it again. The quad passes every mask value, zero included.

When tq_cnt_addr is sampled at edge E, tq_cnt_data holds the selected
counter during the cycle after edge E+1, with the value the counter had
between edges E and E+1. A counter field of 5 to 7, or a lane field of L or
more, reads 0. When tq_cnt_clear is sampled high at edge E, every counter of
the quad is 0 from edge E+1. An event that would count at edge E+1 is lost,
and counting resumes at edge E+2. The edge at which each event counts is
given in the ilkn Specification, section 4.6.

4 Registers
===========

4.1 Register Map
----------------

The registers are 32 bits wide, in the core domain, and listed in the table
below. Bits not listed read 0 and ignore writes.

=========================  ==============  ======  ==============  ==================================================
Address                    Name            Access  Reset           Fields
=========================  ==============  ======  ==============  ==================================================
0x000                      ID              RO      0x494C4B4E      identification
0x004                      LANE_MASK       RW      0x0000FFFF      [15:0] enabled lanes, last accepted write
0x008                      MF_LEN          RW      2048            [13:0] metaframe length, a multiple of 64 from
                                                                   128 to 8192, other writes ignored
0x00C                      CAL_LEN         RW      3               [1:0] 0: 16, 1: 32, 2: 48, 3: 64 entries
0x010                      STATUS          RO/W1C  0               bit 0 link aligned, bit 1 mask switch pending,
                                                                   bit 2 mask_rejected (write 1 to clear)
0x014                      LANE_LOCK       RO      0               [15:0] metaframe lock per lane
0x018                      TX_MASK         RO      0x0000FFFF      [15:0] mask striping the current metaframe
0x01C                      RX_MASK         RO      0x0000FFFF      [15:0] mask destriping the current metaframe
0x020                      FAR_XON         RO      0xFF            [7:0] far end's calendar state per channel, 1 = on
0x024                      CRC24_ERRORS    RO      0               stream control words that failed CRC24,
                                                                   saturating
0x028                      COUNTER_CLEAR   WO      none            any word write clears every counter, reads 0
0x02C                      ALIGN_SET       RO      0               [15:0] lanes of the alignment search set, 0
                                                                   while STATUS bit 0 is 0
0x030                      LANE_AHEAD      RO/W1C  0               [15:0] lanes 62 words or more ahead of the
                                                                   latest lane in a search (write 1 to clear,
                                                                   release 1.1 and later)
0x100 + 0x20 l + 4 k       LANE_COUNTER    RO      0               counter k of lane l, saturating (l 0 to 15 up
                                                                   to 0x2F0, k 0 to 4, 5 to 7 read 0)
=========================  ==============  ======  ==============  ==================================================

The lane counters are, by k: 0 CRC32 errors, 1 sync header errors, 2 word
lock losses, 3 scrambler state mismatches and 4 metaframe errors. Counter
addresses of lanes 16 and above (0x300 on) read 0. Every address
outside the map reads 0 and ignores writes, with OKAY. Reads of any size
return the whole word. Byte and halfword writes are ignored and complete
OKAY.

4.2 Register Behaviour
----------------------

LANE_MASK takes effect as given in the ilkn Specification, section 6.
STATUS bit 1 is high while LANE_MASK, or the mask announced in the last
diagnostic words, differs from TX_MASK (ilkn Specification, section 6.1).
TX_MASK changes at the edge that issues word 0 of the metaframe it stripes.
RX_MASK changes one edge before the first row of a metaframe is read
(ilkn Specification, section 6.2), and while the link is not aligned also
when a confirmed mask is loaded (ilkn Specification, section 4.3). STATUS
bit 0 is high while the receiver is aligned. FAR_XON follows the ilkn
Specification, section 5.8.

ALIGN_SET bit l is high while the link is aligned and lane l took part in
the search of that alignment, still holds metaframe lock and writes each row
no later than the reference lane (ilkn Specification, section 4.3). A mask
switch that enables a lane whose bit is low ends the alignment at the first
payload row of the new mask, and the search starts again.

A lane 62 or more words ahead of the latest enabled lane is outside the
skew tolerance (ilkn Specification, section 4.3). While its lead is less
than MFL - 61 words, the reference search never ends. A lane MFL - 61 or
more words ahead cannot be told from a lane MFL - D words behind, D being
its lead, because metaframes carry no number, and the link aligns with that
lane one metaframe out of step. At MFL 128 this holds from 67 words on. The
registers then read as given in the table below.

=============  ===========================================  ==========================================
Register       Lead of 62 to MFL - 62 words                 Lead of MFL - 61 words or more
=============  ===========================================  ==========================================
STATUS         bit 0 stays 0                                bit 0 is 1
LANE_AHEAD     bit set for the leading lanes (below)        no change
LANE_LOCK      1 for every locked lane                      1 for every locked lane
RX_MASK        the last confirmed mask                      as in normal operation
ALIGN_SET      0                                            every lane of the search
CRC24_ERRORS   no change                                    rises, and packets end with us_rx_err
Counters       no change                                    no change
=============  ===========================================  ==========================================

The CRC24 errors of the second case follow from the mixed words and were
not simulated. In the first case LANE_AHEAD names the lanes that are too
far ahead. The far end should disable them with its LANE_MASK. Once the
mask without them is confirmed, they leave the search and the link aligns,
with their ALIGN_SET bits at 0. The skew must be brought within 62 words
before such a lane is enabled again. In the second case the lane is found
by disabling the enabled lanes one at a time until the CRC24 errors stop.
Release 1.0 has no LANE_AHEAD register, so 0x030 reads 0 there and the
first case is also found one lane at a time.

LANE_AHEAD bit l is set by the following rule while the search is in its
SEARCH state (ilkn Specification, section 4.3). The lanes that take part
are those of the search set that RX_MASK enables, so a disabled lane never
sets its bit.

1. A round opens at an edge at which one or more of these lanes write
   their first payload word while no round is open. Those lanes are seen.
2. A lane that writes its first payload word while the round is open is
   seen. The round closes at the edge at which every lane has been seen.
3. If the round closes fewer than 43/16 x MF_LEN core_clk cycles after the
   edge that opened it, bit l is set one edge after the closing edge for
   every seen lane l whose count of words since its first payload word is
   full (63) after the closing edge. The next first payload word opens the
   next round.
4. A round still open 43/16 x MF_LEN cycles after it opened is dropped. A
   round is also dropped when the search leaves SEARCH. A first payload
   word in the edge that drops a round opens no round.

43/16 x MF_LEN cycles is half a metaframe (2.68 x MF_LEN), rounded up, and
only the round that opens after the largest gap between first payload words
closes within it. A lane exactly 62 words ahead becomes full in the edge in
which the latest lane writes its first payload word, so its bit is set, and
a lane 62 words less one cycle ahead sets none. A lead of 62 words or more
that keeps the round within half a metaframe sets the bits of the leading
lanes: 62 and 63 words at MFL 128, up to about 1,000 words at MFL 2048.
Beyond half a metaframe the lanes behind are named instead, which is the
same skew seen from them. A lane within one cycle of 62 words writes some
rows one edge late, so its bit may be set in one search while the link
aligns in a later one. LANE_AHEAD should therefore be read while STATUS bit
0 is 0. The limit follows a write of MF_LEN one edge later.

A word write with bit l set clears bit l. Byte and halfword writes are
ignored, as for every register. A bit stays set until it is cleared or the
core is reset. core_rst_n clears every bit and drops the round. hresetn
alone changes neither.

An ignored MF_LEN write leaves the register unchanged, sets no status bit
and completes OKAY. A new length applies as given in the ilkn
Specification, section 5.3.

CRC24_ERRORS counts the control words of the stream (enabled lanes) that
fail CRC24 while the link is aligned. A control word with bit 63 clear
counts as a failure. The control words up to and including the first burst
control word after alignment are not checked and never count. A data word
received with a damaged sync header adds two (ilkn Specification,
section 4.5). A counter stops at 0xFFFFFFFF.

4.3 Register Crossing
---------------------

The crossing is a toggle handshake. The AHB side holds reg_req and the core
holds reg_ack, and each side reads the other's toggle through sync_2ff. The
crossing is idle while reg_req equals the synchronized reg_ack, and a
request is pending in the core while the synchronized reg_req differs from
reg_ack. The signals of the crossing are listed in the table below.

==========  ===========  ========================================================
Signal      Domain       Function
==========  ===========  ========================================================
reg_req     hclk         request toggle, inverted to issue a request
reg_addr    hclk         word address of the request
reg_write   hclk         1 for a word write
reg_wdata   hclk         write data
reg_ack     core_clk     answer toggle, set equal to the request when answered
reg_error   core_clk     1 when the request was absorbed in reset, not performed
reg_rdata   core_clk     read data of the answered request
==========  ===========  ========================================================

The AHB side takes the address at the address phase and the write data at
the first edge of the data phase, which loads reg_addr, reg_write and
reg_wdata while the crossing is idle. One edge later it inverts reg_req. The
core sees the change two or three core_clk edges later and performs the
access in five core_clk cycles, the last of which ends with the edge that
performs a write or samples a read. reg_rdata changes at that edge. At the
next edge the core answers: reg_ack takes the value of the request and
reg_error changes with it. COUNTER_CLEAR reaches the quads at the answer
edge. The AHB side sees the answer two or three hclk edges
later and ends the transfer, with OKAY and the read data when reg_error is 0
and with the two-cycle ERROR response when it is 1. It waits for the answer
to every request it has issued, whatever it sees of the core reset
meanwhile. Only one access is in flight at a time, and the crossing is idle
again as soon as the answer arrives.

The latency is that of release 1.x, two synchronizers each way and six
core_clk cycles from the start of the access to the answer. The data phase lasts 8 hclk cycles at the hclk
period of 4.0 ns, 6 at 9.3 ns and 13 or 14 at 1.1 ns. A transfer that
follows another without idle cycles takes the same time, because a new
request no longer waits for the request and the acknowledge to return to
zero, which cost 1 hclk cycle at 4.0 ns and 9.3 ns and 2 or 3 at 1.1 ns.

While the core is in reset it absorbs every request that reaches it. It sets
reg_ack to the request and reg_error to 1 and performs no access. reg_ack,
reg_error and reg_rdata are not reset, and core_rst_n never makes an
answered request look pending again. The core's side of the crossing
registers the core reset once, and every access and answer is decided from
that register. A reset that asserts close to the edge that performs a write
or samples a read therefore gives one outcome for the whole answer: ERROR,
or OKAY with the value read at that edge. A written register holds its
reset value in both cases. A transfer that starts while the AHB
side sees the core in reset ends with ERROR without a request, as in
release 1.x. This view passes through sync_2ff and lags the core reset by up
to three hclk edges at both ends.

hresetn alone does not change reg_req, the holding registers or either
synchronizer. A request issued before hresetn asserts is performed exactly
once and its answer is dropped, and the first transfer after the release
waits in CAPTURE until the crossing is idle. reg_req is cleared only while
the AHB side is in reset and also sees the core in reset, as at power-up.
One hclk edge before it clears reg_req, the AHB side sets reg_write to 0, so
the held access becomes a read. The AHB side sees the core reset up to
three hclk edges late, so the core may already have left reset when the
cleared reg_req reaches it. It then takes the change as a request, reads the
held address, which changes nothing, and answers. This clear of reg_write
is the only change of a holding register while a request may be pending. A
request still in flight when both resets are seen takes either value of
reg_write and is performed once or not at all. The core uses the write flag
four core_clk edges after it takes it, so that the value has settled. The two
resets may therefore be asserted and released in any order and for any
length, and no request is performed twice.

5 Concurrent Requests
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

=====================================  ========================================================================
Case                                   Outcome
=====================================  ========================================================================
Mask write while a switch is pending   The pending switch applies as announced at the next metaframe. The new
                                       value is announced in that metaframe and applies one metaframe later.
Two mask writes in one metaframe       The last write that the core performs by edge X-2 is announced, X being
                                       the quads' slot edge of the last payload word (ilkn Specification,
                                       section 6.1). The earlier value never appears on the link.
Mask write of zero                     A write with bits 15:0 all zero is ignored, whatever the higher bits.
                                       LANE_MASK keeps its value, STATUS bit 2 is set, and the access
                                       completes OKAY.
Mask write in the cycle of the         A write that the core performs at edge X-2 or earlier is announced in
announcement                           this metaframe, and a write at edge X-1 or later in the next one. The
                                       order is fixed by edge X-1, at which the announced mask is loaded.
Beat on a channel whose ready falls    us_tx_ready is a registered output. The beat is taken exactly when
in the same cycle                      us_tx_ready[us_tx_chan] is high in the cycle it is presented. A beat
                                       presented in a cycle with ready low is not taken and may be offered
                                       again.
Beats of two channels in one cycle     Not possible: one beat per cycle. Channels interleave in any order.
Beat offered in the cycle in which     us_tx_ready still stands from the edge before. The beat is taken at
core_rst_n asserts                     the next edge and lost, because tx_ingress is cleared at that edge.
                                       From that edge on us_tx_ready is low.
Mask report at the edge at which       RX_MASK takes the next mask as it stood before that edge. The report
RX_MASK takes the next mask            loads the next mask at the same edge and applies from the next
                                       metaframe's first row.
Mask reports of two quads in one       The lowest-numbered quad's mask is taken. All lanes announce the same
edge                                   mask, so the reports differ only after an error that CRC32 missed.
Write and read of one deskew address   The memory returns the old word. rx_align never does this: every lane
in one edge                            writes a row at or before the reference lane's write W, and the row
                                       is read at W + 2 or later. No lane writes the address again before the
                                       read, because MF_LEN is a multiple of 64 and the lanes are at most 62
                                       words apart (ilkn Specification, section 4.3).
Holding register load at the slot      The slot at edge X takes the content as it stood before X. The load
edge                                   at X is for the next slot.
AHB access cut by a reset              Given by phase in the reset table below.
hresetn asserted at the edge that      The order is free: the access is performed once or not at all, with
issues the request                     the address and data of the transfer in either case.
AHB transfer in the two hclk cycles    The slave is still held by its reset synchronizer but takes the
after hresetn rises                    transfer. ahb_hreadyout is low from the edge after the address phase,
                                       and the access is performed once the slave leaves reset. It completes
                                       OKAY with correct data, or ERROR during a core reset.
AHB transfer while another access is   Not possible: ahb_hreadyout stays low until the access completes, so
in flight                              the next address phase waits, and accesses are performed in order.
Read of STATUS, LANE_LOCK, TX_MASK,    The read samples the register at one core_clk edge and returns the
RX_MASK, FAR_XON, ALIGN_SET or         value before or after the change (order free), never a mix of the two.
LANE_AHEAD in the cycle in which it
changes
LANE_AHEAD clear and set of one bit    The set wins and the bit stays 1. A clear of the value just read
at one edge                            therefore loses no bit that was set after the read.
Round closing at the edge at which     A round whose closing write is at or before edge 7 of the confirming
a confirmed mask or a lost lock        diagnostic word, or at or before edge 3 of the word that ends an
restarts the search                    enabled lane's metaframe lock, sets its bits. A later round is
                                       dropped with the search, which restarts.
MF_LEN and LANE_MASK written in one    Each applies as given for it alone. Neither write moves the other.
metaframe
COUNTER_CLEAR while a counter          The clear wins. An event in the same core_clk cycle as the clear is
increments                             not counted, and later events are.
Counter read while it increments       The read returns the value before or after the increment (order free).
tq_cnt_addr and tq_cnt_clear sampled   tq_cnt_data returns the counter as it stood before the clear.
at one edge of a quad
STATUS bit 2 write 1 and a new zero    Not possible: accesses are serialized, so each is applied in order.
mask write
MF_LEN written under traffic           The transmitter finishes the metaframe in progress and applies the new
                                       length from the next one, and each receive lane from its next word 0.
                                       A write within the window given in the ilkn Specification, section
                                       5.3, reaches a lane one metaframe before the transmitter. That lane
                                       loses metaframe lock and locks again, the link aligns again, and the
                                       words in between are lost. Both ends of a link must use the same
                                       length.
CAL_LEN written under traffic          Applies from the next control word that the framer forms. The calendar
                                       count continues modulo the new length (ilkn Specification,
                                       section 5.8).
us_fc_xoff change while a control      A control word carries the value sampled at framer stage A, one edge
word is formed                         before stage B forms it (edge 1 for the burst control word of a
                                       bypassing beat). The order against the change is free.
Far end turns a channel off during     The burst continues to EOP, to 8 beats, or until its channel has
its burst                              nothing left to send (ilkn Specification, section 3.2). FAR_XON is
                                       checked only when the scheduler starts a burst, so the rest of the
                                       packet then waits for the channel to be turned on again.
Packet stalled on the user bus while   The stalled packet's burst ends once its channel has nothing left to
another channel has beats              send, and the scheduler serves the other channel. The stalled packet
                                       resumes with a burst control word without SOP.
FAR_XON change and a burst start in    The scheduler sees FAR_XON one cycle late. A burst decided in the first
the same cycle                         cycle after a change of FAR_XON follows the old value.
=====================================  ========================================================================

An AHB transfer cut by a reset of one domain ends as given in the table
below, by the phase of the crossing (section 4.3) at which the reset
asserts. A read ends with the same response and changes nothing.

=========================  ===============================================  ==========================================
Phase                      core_rst_n alone                                 hresetn alone
=========================  ===============================================  ==========================================
Before the request is      ERROR without a request if the AHB side sees     Not issued and not performed. The bus is
issued                     the reset first. Otherwise the request is        in reset and gives no response.
                           issued, and the next two rows apply.
Request crossing to the    Absorbed and not performed if it reaches the     Performed once, answer dropped.
core                       core in reset, ERROR. Performed once and OKAY
                           if it reaches the core after the reset ends.
Core performing the        Not performed, because the access ends before    Performed once, answer dropped.
access                     its write edge. Absorbed, ERROR.
Answer crossing back       Performed once before the reset, OKAY. The       Performed once, answer dropped.
                           register then holds its reset value, because
                           the reset came after the write.
After the reset ends       ERROR without a request while the AHB side       The first transfer waits in CAPTURE until
                           still sees the core in reset, up to 2 core_clk   the crossing is idle and completes within
                           edges plus 3 hclk edges after core_rst_n rises.  20 hclk cycles of its address phase.
                           Later transfers complete normally.
=========================  ===============================================  ==========================================

No request is performed twice or after its ERROR, and the AHB side is ready
for the next transfer as soon as the answer of its request arrives.

Releases 1.0 and 1.1 use a four-phase level handshake instead. Their core
clears its request synchronizer and its acknowledge with core_rst_n, and
their AHB side ends a transfer with ERROR as soon as it sees the core reset.
A write can then be performed after its ERROR, and at hclk 1.1 ns its late
acknowledge can meet the next request, so that the slave waits in WAIT_ACK
for ever (ilkn Design Review, finding E8).

6 Differences from Release 1.x
==============================

This document specifies the 16-lane derivative ilkn16. Releases 1.0 and 1.1
have three lanes per quad, and at their release commits this document
specifies them. What a user of 1.x sees differently is given in the table
below.

=============================  ===============================  ==================================
Item                           Release 1.x                      ilkn16
=============================  ===============================  ==================================
Block and partition            ilkn_top, ilkn_quad              ilkn16_top, ilkn16_quad
ln_tx_data, ln_rx_data         804 bits                         1,072 bits
ln_tx_valid, ln_rx_valid,      12 bits                          16 bits
ln_rx_slip
scan_in, scan_out              17 bits                          21 bits
LANE_MASK, TX_MASK, RX_MASK,   [11:0]                           [15:0]
LANE_LOCK, ALIGN_SET
LANE_AHEAD (0x030)             [11:0], release 1.1 only         [15:0]
LANE_COUNTER                   lanes 0 to 11, to 0x270          lanes 0 to 15, to 0x2F0
Receive row on the user bus    three cycles                     four cycles
Register crossing              four-phase level handshake,      toggle handshake, outcomes of
                               which can hang after a core      section 5
                               reset (finding E8)
=============================  ===============================  ==================================
