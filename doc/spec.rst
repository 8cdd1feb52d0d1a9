..
   -----------------------------------------------------------------------------
   spec.rst : ilkn specification
   -----------------------------------------------------------------------------

==================
ilkn Specification
==================

1 Design
========

ilkn is an Interlaken controller for one bonded link of 12 lanes at
12.5 Gb/s with 64b/67b framing. It connects the network processor's 256-bit
user bus on the east edge to 12 PHY gearboxes on the west edge and is
configured over AHB-Lite on the north edge. The core runs at 1.0 GHz, so a
lane moves one 67-bit word every 5.36 cycles, which is exactly 25 words in
every 134 cycles.

The block has two levels. ilkn_quad carries three lanes in both directions
with one deskew memory per lane. It is hardened once and placed four times
(u_quad0 for lanes 0 to 2 in the south, up to u_quad3 for lanes 9 to 11 in
the north). ilkn_top holds the framing, scheduling, striping and register
logic and the channel buffer.

The link is synchronous. Both ends use the same reference clock, so each
gearbox moves exactly 25 words in 134 cycles and no clock compensation is
done. Skip words are sent and removed, never added or dropped. This is what
makes a constant receive latency possible.

The lane protocol follows the Interlaken Protocol Definition, Revision 1.2,
with the project choices given in section 5. The ports and registers are
specified in the ilkn Interface Specification, which this document does not
repeat.

1.1 Parameters
--------------

The sizes below come from the package ilkn_pkg. The rules of this document
hold for any LANES_PER_QUAD from 3 to 5, and its figures are for the built
size of 3.

===================  =======  ===========================================
Parameter            Value    Meaning
===================  =======  ===========================================
LANES_PER_QUAD       3        lanes per quad, 3 to 5 allowed
NUM_QUADS            4
NUM_LANES            12       NUM_QUADS x LANES_PER_QUAD
NUM_CHANNELS         8
SEGMENTS             4        64-bit segments of the receive user bus
WORD_BITS            64       payload bits of a lane word
LANE_BITS            67       bits of a lane word on the gearbox port
CADENCE_CYCLES       134      cycles of one cadence period
CADENCE_WORDS        25       lane words in one cadence period
MFL_DEFAULT          2048     metaframe length in words after reset
CAL_LEN_DEFAULT      64       calendar entries after reset
===================  =======  ===========================================

1.2 Lanes per Quad
------------------

The plan has four lanes per quad. LANES_PER_QUAD was set to 3 after the
first synthesis, whose cell counts are given in the table below.

===============  ===============  ==============  ==========
LANES_PER_QUAD   ilkn_quad, each  ilkn_top, own   Block
===============  ===============  ==============  ==========
4                27,044           35,492          143,668
3                20,214           34,091          114,947
===============  ===============  ==============  ==========

Three lanes per quad give the size nearest to the requirements' estimate of
113,000 cells, and five would only add cells. The requirements accept 3 to
5 lanes per quad after trial synthesis, with throughput in proportion, so
the link has 12 lanes and carries 12 x 11,555 Mb/s of payload (section 9).
The block therefore has 16 memories (12 deskew and 4 channel buffer), not
the 20 of the requirements' estimate.

1.3 The 16-Lane Derivative
--------------------------

The block is also built at the planned four lanes per quad, as the
derivative ilkn16, with release 1.1's function and the register crossing of
section 2.2. Its levels are ilkn16_quad and ilkn16_top, and its plan is the
ilkn16 Plan. Every rule of this document holds for it. The figures that this
document gives for three lanes per quad differ as the table below gives;
the ports and registers at 16 lanes are those of the ilkn Interface
Specification.

=============================  ==============================  ==================================
Item                           Release 1.x                     ilkn16
=============================  ==============================  ==================================
Lanes, memories                12 lanes, 16 memories           16 lanes, 20 memories
Levels                         ilkn_quad, ilkn_top             ilkn16_quad, ilkn16_top
Synthesized cells              quad 17,914, top 34,764,        quad 23,842, top 36,310,
                               block 106,420                   block 131,678 (run ilkn16-synth-01);
                                                               top 35,991, block 131,359 at the
                                                               RTL freeze (run ilkn16-signoff-02)
Payload at line rate           12 x 11,555 Mb/s                16 x 11,555 Mb/s
Receive latency, last lane     13 edges (lane 11)              14 edges (lane 15)
Transmit latency               12 edges                        12 edges
Announced mask                 bits 57:46                      bits 57:42
Row groups of the framer       3                               4
Scan chains                    3 a quad, 17 in all             4 a quad, 21 in all
LANE_AHEAD register            release 1.1 only                yes
Register crossing              level handshake, which can      toggle handshake that the core
                               hang after a core reset         answers while in reset
                               (design review, finding E8)
Deskew macros in a quad        one column on the east side     one row along the south edge,
                                                               with the pins above it
Channel-buffer macros          two-by-two cluster at           a column of two on each side of
                               mid-height                      the user pins' middle third
Outline                        quad 83.00 x 89.37 um, block    quad 99.09 x 99.36 um, block
                               133.92 x 384.48 um              145.64 x 424.44 um (run
                                                               ilkn16-place-01)
=============================  ==============================  ==================================

2 Clocks, Resets, Modes and Scan
================================

2.1 Clocks
----------

Everything runs on core_clk except the AHB-Lite slave, which runs on hclk.
The two clocks are asynchronous and the register access path is the only
crossing (section 7). The modes are given in the table below.

=====  ========  ========  =================  ==========
Mode   core_clk  hclk      scan_en/test_mode  Use
=====  ========  ========  =================  ==========
func   1.0 GHz   250 MHz   0 / 0              operation
shift  200 MHz   200 MHz   1 / 1              scan shift
=====  ========  ========  =================  ==========

The clock trees of both levels are described in section 12.6.

The clock gates are integrated clock-gating cells behind the clock_gate
wrapper. Their test enable is scan_en, so the gated registers shift in
shift mode. Clock gates are used where a wide register loads rarely: lane
holding registers, deskew control flags, per-lane counters, the channel
buffer sideband and the configuration registers.

2.2 Resets
----------

core_rst_n and hresetn are active low. Each is asserted asynchronously and
released through reset_sync (two flip-flops) in its own domain. hresetn must
be released synchronously to hclk, as AHB-Lite requires, because a master may
start a transfer at the first hclk edge after the release. Every other
flip-flop has a synchronous reset or none, so that it can be a scan
flip-flop. The four reset synchronizer flip-flops and the AHB slave's two
start flip-flops, which hresetn clears, are the only flip-flops outside the
scan chains. In test_mode the synchronized resets follow their
ports directly.

A quad receives the synchronized core reset on tq_rst_n. The quad's reset
asserts with tq_rst_n, so its registers clear at the next edge as those of
the top do. A register in the quad delays only the release, by one edge
(ilkn Interface Specification, section 3.1).

A reset of one domain alone has the following effect.

From the first core_clk edge after core_rst_n asserts, and while it stays
asserted:

* us_tx_ready is low, ln_tx_valid is low, ln_rx_slip is low and the
  us_rx_* outputs are 0, so no port accepts or presents a transfer;
* the core registers return to their reset values, including LANE_MASK,
  MF_LEN, CAL_LEN, LANE_AHEAD and all counters, and the lanes lose word
  lock;
* an AHB transfer to any address completes with the two-cycle ERROR
  response, without a core access. The hclk side sees the core reset
  through a sync_2ff of the core's synchronized reset, so this view lags
  the core by up to three hclk edges at both ends of the reset. The
  outcome of an access in flight at the assertion is given in the ilkn
  Interface Specification, section 5.

Every registered output of both levels takes its reset value at the first
edge of its own clock after the reset asserts, because the synchronizer
output asserts at once and the registers clear at that edge. The quad's
tq_rx_word and tq_rx_ctrl follow one edge later, because they follow the
read enables (ilkn Interface Specification, section 3.1). The quads leave
reset one cycle after the top logic.

No port can refuse a transfer before that first edge. us_tx_ready comes
straight from a flip-flop, so a beat offered in the cycle in which
core_rst_n asserts is accepted at the next edge and then lost, because the
tx_ingress register is cleared at the same edge. The requirements ask that no
port accept a transfer while its logic is in reset. This cannot be met in
that one cycle, because only the reset synchronizers see the raw resets (the
design review's finding S6).

After core_rst_n is released the transmitter starts a new metaframe on all
lanes with the reset seeds, and the receiver searches for word lock, then
metaframe lock, then alignment (section 4.3), as after power-up. The first
word on the lanes is a synchronization word. Its edges are given in the ilkn
Interface Specification, section 2.2.

While hresetn is asserted:

* the core keeps running on its last configuration, traffic continues and
  no counter or status bit changes (LANE_AHEAD included);
* ahb_hreadyout is high and ahb_hresp is OKAY, and no transfer is taken;
* an access whose crossing request was issued before hresetn asserted is
  performed by the core exactly once (a write takes effect) and its result
  is dropped. An access whose request was not yet issued is not performed.

An asynchronous assertion reaches the synchronously reset flip-flops at any
point of the cycle, so at the first edge some of them may take their reset
value and others their next value. In the core domain this is harmless,
because core_rst_n clears the core registers at the next edge anyway. The
crossing's request synchronizer and its answer registers (reg_ack, reg_error
and reg_rdata) are the exception. They are not reset, and while the core is
in reset it answers every request that reaches it with reg_error set and
performs no access. A core reset therefore never makes an answered request
look new, and never leaves a request unanswered. The access and its answer
are decided from one register that samples the core reset, so that the
answer registers never take different branches at one edge.

On the hclk side the only state that outlives the reset is what the core
does with a crossing request. The request toggle reg_req is not changed by
hresetn, and the hclk side never issues a new request before the core has
answered the last one. reg_req is cleared only while the hclk side is in
reset and also sees the core in reset, as at power-up. The held access is
turned into a read one edge before, so a core that has already left reset
and takes the clear as a request reads an address and changes nothing. The
two resets may come in any order and for any length (ilkn Interface
Specification, section 4.3). The address of a transfer is taken at its start into a
register of its own. The crossing's address, write flag and write data
registers are loaded only while the crossing is idle, so they stand still
from the issue edge until the answer has arrived, whatever the ratio of the
two clock frequencies. The clear of the write flag with both resets seen is
the one exception. A request still in flight then takes either value of
the flag and is performed once or not at all, and the core uses the flag
four core_clk edges after it takes it, so that the value has settled. A transfer that starts before the core has answered
an interrupted access is held in wait states until the answer arrives. The
request is issued one hclk edge after the write data are taken. An hresetn
assertion just before the edge that takes the address or the data, which
may disturb what the master drives, has settled by the issue edge, and that
access is not performed. An hresetn assertion never writes a value or an
address that the master did not send.

The AHB slave stays in reset for two more hclk edges after hresetn rises,
which is the release of its reset synchronizer. A transfer started at one of
these edges is still taken. The slave notes the start, drives ahb_hreadyout
low from the next edge and performs the access once its reset has ended, so
the first transfer after hresetn is never lost. The two flip-flops that note
the start are cleared by hresetn itself, so that while hresetn is low they
never hold a start, whatever their power-up state. The timing is given in the
ilkn Interface Specification, sections 2.5 and 5.

2.3 Scan
--------

Scan chains stay within one clock domain. Each quad has one chain per lane
band, LANES_PER_QUAD in all, on scan_in and scan_out of the same width. The
top has 4 x LANES_PER_QUAD + 5 chain ports, which is 17 (12 in the quads,
four core_clk chains and one hclk chain of its own). Their bits are assigned
as given in the table below for L = LANES_PER_QUAD.

==================  ========================================================
scan_in bits        Chain
==================  ========================================================
Lq+L-1 to Lq        the chains of u_quad q (q = 0 to 3), bits 3q+2 to 3q
4L+3 to 4L          the top's four core_clk chains, bits 15 to 12
4L+4                the top's hclk chain, bit 16
==================  ========================================================

In the RTL scan_out is tied to 0 at both levels. The chains are stitched in
layout, as given in section 12.7.

3 Transmit Path
===============

3.1 Units
---------

A beat passes the transmit units in the order of the table below.

============  =======================  =========================================
Unit          Level                    Function
============  =======================  =========================================
tx_ingress    top                      input register, per-channel ready,
                                       admission, bypass or write into chan_buf
chan_buf      top                      four 128 x 64 memories, word i of a beat
                                       in memory i at address {channel,
                                       slot[3:0]}, sideband in flip-flops
tx_sched      top                      round robin over channels with a beat
                                       that the far end's calendar leaves on
tx_framer     top                      control words, CRC24, calendar, row
                                       positions of the cadence
tx_cadence    top                      cadence and metaframe slot counter,
                                       tq_tx_slot and tq_tx_kind
tx_rotator    top, one slice per quad  stream word to lane (section 5.9)
tx_lane       quad, per lane           holding register, framing words,
                                       scrambler, encoder, output register
============  =======================  =========================================

3.2 Channel Buffer and Scheduling
---------------------------------

chan_buf holds 16 beats per channel, which is two bursts of 256 bytes. A
beat's sideband (SOP, EOP, byte count, error) is held in flip-flops beside
the memories. us_tx_ready[c] is high while channel c has room for one more
beat, the core is out of reset and the admission rule of section 3.4 allows
it. The exact rule is given in the ilkn Interface Specification, section
2.3.

tx_sched serves the channels in round robin, starting from the channel after
the one whose burst started last. A channel is eligible when it holds a beat
in chan_buf and the far end's calendar leaves it on. The scheduler sees
FAR_XON through its own register, one cycle late, and checks it only when a
burst starts. A burst is up to 8 beats (256 bytes) and ends early at EOP.
Once started, a burst continues from chan_buf or through the bypass, even if
the far end turns its channel off in the meantime, as long as its channel
keeps a beat coming. A packet longer than 8 beats is sent as several bursts,
and bursts of other channels may come in between.

A burst also ends, without EOP, at the first edge at which its channel has no
beat in chan_buf, none in the tx_ingress register, none read from chan_buf
and on its way to the framer, and the framer's word queue is empty. The
scheduler is then free to serve any eligible channel, so a packet that stops
on the user bus never blocks the other channels. The rest of the packet
follows later as a new burst without SOP, which the scheduler starts like
any other and so checks against FAR_XON.

No data word follows an idle control word in the stream. When the framer
has to fill a row position with an idle control word while a burst is still
open, it places a burst control word of the same channel, without SOP,
before the next data word. Such a burst continues the scheduler's burst and
is not checked against FAR_XON.

3.3 Bypass
----------

A beat bypasses chan_buf and goes from the tx_ingress register straight into
framer stage A when all of the following hold in the cycle after the edge
that samples it:

* its channel has no beat in chan_buf;
* no beat read from chan_buf in the two previous cycles is still on its way
  to the framer;
* the framer's word queue (12 words) has room for four more words;
* either a burst of the beat's own channel is open, or no burst is open, no
  channel is eligible and the far end's calendar leaves the beat's channel
  on.

Otherwise the beat is written into chan_buf. It then reaches framer stage A
three edges later than a bypassing beat (buffer write, buffer read and read
register). Each beat of a multi-beat packet that arrives no faster than the
lanes drain it takes the bypass.

3.4 Pipeline and Admission
--------------------------

The transmit latency is counted in rising edges of core_clk from edge 0, at
which tx_ingress samples an accepted beat (us_tx_valid and
us_tx_ready[us_tx_chan] high). The stages of a bypassing beat's first word
are given in the table below.

=========  ===============================================================
Edge       Stage
=========  ===============================================================
0          beat sampled into the tx_ingress register
1          framer stage A: row position, control word insertion, per-word
           CRC24 contributions
2          framer stage B: CRC24 combination, calendar, row group register
3          rotator slice loads the lane holding register (tq_tx_load)
X          slot strobe sampled (tq_tx_slot), scrambler stage, 4 <= X <= 10
X+1        encoder with running disparity and output register
X+2        gearbox samples the word on ln_tx_data (ln_tx_valid high)
=========  ===============================================================

The holding register must be loaded at edge X-1 or earlier and may be
reloaded from edge X on. The bound is 13 edges, so X may not exceed 11.
The design keeps one spare edge and limits X to 10.

tx_ingress admits a beat only if its first data word can reach a payload
slot with X <= 10. Slots that carry framing words (diagnostic,
synchronization, scrambler state, skip) are not payload slots. The rule
counts the burst control word that precedes the first data word. Framer
stage A takes a row in groups of up to four positions, the last one at edge
X-3. A beat sampled at edge 0 enters the first group taken at edge 1 or
later, and its control word and first data word share that group unless the
group has a single position. With one enabled lane every group has a single
position, so the data word always takes the next payload slot. With N > 1
and N mod 4 = 1 enabled lanes (5 or 9 of 12) the last group of each row has
a single position, and the data word may move to the next row.

The rule is evaluated from the slot schedule two edges ahead, and when it
fails us_tx_ready is low on all channels. Its exact form is given in the
ilkn Interface Specification, section 2.3. With all 12 lanes enabled at
MFL 2048 it closes us_tx_ready for 19 or 20 consecutive cycles in each
metaframe of about 10,977 cycles, around the four framing slots (20 or 21
with 5 or 9 lanes). With one enabled lane it closes us_tx_ready in about
7,630 cycles of each metaframe, because two payload slots must fall within
seven edges. No throughput is lost, because the lanes carry no payload in
the framing slots and a single lane takes only one word in 5.36 cycles.

4 Receive Path
==============

4.1 Units
---------

A lane word passes the receive units in the order of the table below.

============  ==============  ================================================
Unit          Level           Function
============  ==============  ================================================
rx_lane       quad, per lane  input register, word lock and slip, decoder,
                              descrambler, metaframe lock, CRC32 check,
                              framing word removal, deskew write
deskew        quad, per lane  one 64 x 64 memory of payload words, control
                              flag of each entry in flip-flops
rx_align      top             reference lane, row read schedule, mask apply
rx_destripe   top             lanes onto segments, transport to the hub
rx_deframer   top             stream start, control words, CRC24, channel,
                              packet errors, far end's calendar, user bus
                              output registers
============  ==============  ================================================

4.2 Pipeline
------------

Receive edges are counted from edge 0, at which a word is sampled into the
rx_lane input register (ln_rx_valid high). The stages are given in the table
below for a word of the reference lane. Lanes 4c to 4c+3 are read in cycle c
of the row, so the word of lane l passes every stage from the deskew read on
floor(l/4) edges later.

=========  ===============================================================
Edge       Stage
=========  ===============================================================
0          word sampled into the rx_lane input register
1          decoder and descrambler
2          deskew write (W), tq_rx_wr sampled by rx_align
3          rx_align registers tq_rx_rd_en and tq_rx_rd_addr
4          deskew read of lanes 0 to 3 (W + 2)
5          read data register at the quad's east edge
6          destripe OR and transport register at the hub
7          deframer stage 1: input copy, CRC24 term of each word
8          deframer stage 2: channel in stream order, CRC24 runs
9          deframer stage 3: markers, packet error marks, CRC24 syndromes
10         deframer stage 4: CRC24 result, packet errors, calendar, user
           bus output register
11         user side samples the segments of lanes 0 to 3
=========  ===============================================================

The receive latency of lane l is therefore 11 + floor(l/4) edges, and the
largest is 11 + floor((NUM_LANES - 1)/4). This is 13 with 12 lanes, 14 with
16 and 15 with 20, against a bound of 15. A row takes ceil(NUM_LANES/4)
consecutive cycles of the user bus, three with 12 lanes.

4.3 Deskew Write and Alignment
------------------------------

Each metaframe-locked lane writes its payload words, data and control
alike, into its own deskew memory at successive addresses modulo 64,
starting at address 0 with the first payload word of each metaframe.
Framing words are not written, and a lane that is not metaframe-locked
writes nothing. The lane's tq_rx_wr bit is high in the cycle that ends with
the write edge, and tq_rx_wr_first marks the write that is the first
payload word of a metaframe (address 0).

The control flag of an entry is set for every word whose sync header is not
01. A word is therefore stored as a data word only with header 01, and a
data word whose header was damaged on the line (10, or the invalid 00 and
11) reaches the deframer as a control word (section 4.5).

rx_align chooses the reference lane among the lanes enabled in RX_MASK. It
is the enabled lane whose writes come latest, found as follows.

1. The search starts when every lane enabled in RX_MASK is
   metaframe-locked. The lanes locked at that edge form the search set,
   enabled or not.
2. Each lane of the set counts its writes from its next first payload word,
   which counts as 1. A count stops when it is full (63). A full count shows
   that the lane started one metaframe ahead of the latest lane, so a lane
   whose count is full counts again from 1 at its next first payload word.
3. A window of 134 edges starts at the first edge at which every enabled
   lane of the set has written its first payload word and no enabled lane
   of the set has a full count. A disabled lane whose count is still full
   at the first edge of the window leaves the set, so a disabled lane far
   ahead does not hold the link down (enabling it later realigns).
4. At every edge of the window, each enabled lane whose count is above the
   lowest count of the enabled lanes is marked as ahead. A disabled lane
   whose count is below that lowest count writes some row after the enabled
   lanes and could not be read with them, so it leaves the set.
5. At the end of the window the reference lane is the lowest-numbered
   enabled lane that was never marked.

A lane also leaves the set when it loses metaframe lock, because it may
lock again at another word. It rejoins only at the next search.

The receive gearboxes follow the same 25-in-134 cadence, each from its own
phase, so the order in which two lanes write a row repeats every 134 edges.
A lane that is never ahead during one full period is therefore latest or
level with every other lane on every row. Such a lane always exists, because
a later gearbox phase never makes a word arrive earlier.

The lanes of the search set must write each row less than 62 words (about
332 cycles) apart, the difference of cadence phase included. This skew
tolerance holds at every MF_LEN. Skews of 62 words less one cycle align at
MFL 128, 192, 320 and 2048 (unit testbench of rx_align). At exactly 62 words
the earliest lane writes row r + 62 in the edge in which the latest lane
writes row r, so one count is full at every edge. A lane that far ahead or
further has a full count in every metaframe, so the window never starts and
the link does not align. From release 1.1 the LANE_AHEAD register names
such lanes (ilkn Interface Specification, section 4.2). A disabled lane that
far ahead leaves the set instead (step 3).

Reading starts with the reference lane's next first payload word of a
metaframe, and the link is aligned (STATUS bit 0) from then on. Each write
of the reference lane at edge W starts the read of the same row, and lane l
reads it at edge W + 2 + floor(l/4). All lanes of a quad read one address,
so a quad whose lanes fall into two cycles of the row reads both with the
address of the first. The read data stand on tq_rx_word for one cycle and
are zero otherwise. The lanes of quads 0 and 1 are therefore ORed onto one
four-segment bus and those of quads 2 and 3 onto another, one bus on each
side of the hub, and the transport register at the hub takes the OR of both.
The read never meets a write of the same address in one edge, because each
lane writes the row at W or earlier. No lane writes the address again before
the read, because each address is written again exactly 64 words after its
previous write (section 5.3) and the lanes are less than 62 words apart.

The word of lane l always leaves in segment l mod 4 in cycle floor(l/4) of
its row. A disabled lane's segment is not valid. Its place in the row is
kept, so no lane's output cycle changes when the mask changes.

The link is no longer aligned when the reference lane loses lock, when a
lane enabled in RX_MASK is not metaframe-locked, or when a new RX_MASK
enables a lane outside the search set. STATUS bit 0 then clears, reading
stops and the search starts again. The reference lane must stay locked even
after a mask switch has disabled it, because its writes time every read.

Before alignment RX_MASK can also change without a mask switch. A mask that
one quad reports twice (section 6.2), with no other mask reported by any quad
in between, is confirmed, which shows that the far end has it in use. While
the link is not aligned, a confirmed mask that differs from RX_MASK is
loaded into RX_MASK at edge 8 of the diagnostic word whose report confirms
it (the top takes the report at edge 6), and the search starts again. The
new search counts the first payload words written from edge 9 of that word
on. A lane that the far
end has disabled and that never locks therefore cannot hold the link down.
RX_MASK is all ones after core reset.

A lane can only be enabled without a new search if it is in the search set.
A lane that was down at the search, or that locked or relocked after it, is
not, and nothing is known of its skew against the reference lane, so its
words could be read before they are written. The receiver never reads such a
lane. When a mask switch enables it, alignment ends at the first payload row
of that metaframe and the search starts again, so the words in flight are
lost and no stale word is delivered. Register ALIGN_SET shows the search set
while the link is aligned. Before the far end enables a lane, software
should check that its ALIGN_SET bit is set, or else accept the new
alignment. Every lane of the search set, enabled or not, writes each row no
later than the reference lane, so enabling it keeps the alignment, the
latency and every word.

4.4 Decisions from the Receive Model
------------------------------------

The receive alignment was model-checked cycle by cycle (section 13). The
model decided the following.

* The read two edges after the reference lane's write never finds a stale
  entry, with any cadence phase and any skew up to one word either way, the
  mask switch included.
* A read one edge after the write returns a stale entry when the reference
  lane is chosen from the first payload word alone. Two lanes that write
  that word in the same edge can differ by one edge on later rows, and the
  lower-numbered one is taken. This is the case of the design review's
  finding 2.
* With a full-period rule, one edge would also be enough. Two edges are
  kept because the hub sees tq_rx_wr through one transport register and
  because they tolerate a reference lane that is latest on only some rows.
* A full-period rule is needed for a constant latency. With the reference
  taken from the first payload word alone, the read still finds the right
  words, but the time from a row's last write to its read changes by one
  cycle from row to row.
* A lane whose cadence phase differs from the reference lane's by part of a
  word has its own words arriving one edge earlier on some rows. Its latency
  counted from its own ln_rx_data sample therefore alternates between two
  values, which no design can avoid while a row leaves together. The latency
  figures of section 10 are counted from the row's arrival for this reason.

The model's full-period rule keeps as its candidate the lane that wrote the
first payload word last, replaced during the 134 edges by any lane with
fewer writes. The RTL uses the rule of section 4.3 instead, which was not
model-checked, and neither were the search set, the disabled lanes and the
confirmed mask of that section. The RTL's rule chooses a lane that is
latest or level on every row, and the model's two passing results follow
directly from that property, because each row's last write is the reference
lane's, two edges before the first read of the row. The model measures the time from
a row's last write to its read, so the stages after the read, the four
deframer stages included, do not change its results.

4.5 Receive User Bus
--------------------

Segment s of cycle c of a row carries the word of lane 4c + s, and the
segments of one cycle follow stream order from segment 0. A segment shows
its word as given in the table below. Fields that the table does not set
are 0, and us_rx_data is 0 in every segment that is not a data word.

==========================  ==============  ======================================
Word                        Shown as        Fields
==========================  ==============  ======================================
data word                   data            us_rx_valid 1, us_rx_data, us_rx_chan
                                            the current channel
burst control word with     start marker    us_rx_sop 1, us_rx_chan the channel
SOP                                         that follows
burst control word with     end marker      us_rx_eop 1, us_rx_bytes, us_rx_err,
EOP                                         us_rx_chan the channel that follows
idle control word with EOP  end marker      us_rx_eop 1, us_rx_bytes, us_rx_err,
                                            us_rx_chan the current channel
any other control word      nothing
==========================  ==============  ======================================

A burst control word with both SOP and EOP shows both markers in its
segment. A burst control word with neither shows nothing. It continues the
packet of its channel, which is how a packet resumes after a burst that
ended without EOP (section 3.2). The current channel is the channel field
(bits 34:32) of the last burst control word of the stream, whether or not it
passed CRC24. The packet that an end marker ends is on the current channel.
us_rx_bytes is bbb for the EOP format 1bbb (0 means 8) and 0 for EOP with
error.

us_rx_err is set at an end marker when any of the following holds:

* the control word carries EOP with error;
* the control word fails CRC24;
* the packet's channel is marked by an earlier CRC24 failure.

A control word with bit 63 clear counts as a CRC24 failure and carries no
field. A control word that fails CRC24 marks the current channel unless it
ends that packet, and a failing burst control word also marks the channel
that follows. A start marker clears the mark of its channel, except for a
mark by its own failure, and an end marker clears the mark of the channel
that ends.

A data word whose sync header was damaged reaches the deframer as a control
word (section 4.3) and is not delivered. A word with the invalid header 00
or 11 is stored with bit 63 clear, so it counts as a CRC24 failure and
carries no field. The next control word of the stream fails CRC24 as well,
because its check starts after the damaged word, so CRC24_ERRORS counts two,
and the packet ends with us_rx_err. A data word whose header was damaged to
10 keeps its bit 63. If that bit is set, its fields act as those of any
failing control word. It can end the packet early, with the rest following
without a start marker, and if it carries the burst bit (bit 62) and names
another channel, the rest of the packet is delivered on that channel and
ends there with us_rx_err. Changing the header from 01 to 10 takes two bit
errors on the line.

After alignment the stream is taken up at the first burst control word that
reaches the deframer, and the words before it are dropped. That word is not
checked against CRC24, ends no packet and does not update FAR_XON, because
the words that its CRC24 covers were not seen. It sets the current channel
and shows as a start marker if it carries SOP. If it continues a packet
instead, the tail of that packet is delivered from there on without a start
marker. This is a known limitation.

When alignment is lost, every word that reaches deframer stage 2 after the
edge at which STATUS bit 0 clears is dropped, start markers included,
because stage 2 gates them with a registered copy of the aligned state. A
packet in progress then gets no end marker. The channel, the packet error
marks and FAR_XON are held at their reset values while the link is not
aligned. us_rx_data, us_rx_chan and us_rx_bytes, like the other us_rx_*
outputs, are 0 after reset.

4.6 Word Lock and Metaframe Lock
--------------------------------

A lane is word-locked after 64 consecutive words with a valid sync header
(01 or 10). While it is not locked, an invalid header pulses ln_rx_slip for
one cycle and restarts the count, and the lane ignores the next 4 words
while the gearbox settles. Once locked, the lane counts invalid headers in
blocks of 64 words, the first block starting with the word after the one
that completed the lock. The 16th invalid header within one block ends word
lock at once, and the count restarts at 0 with each block. After a loss the
search starts again with the next word, and the word that caused the loss
does not pulse ln_rx_slip. The word that ends word lock is still checked in
its slot, so it can count in counter 4, and in counter 0 in the diagnostic
slot.

Metaframe lock needs word lock. The first synchronization word found after
word lock sets the metaframe position (word 0). The word that completes
word lock (the 64th) can itself be that word. The lane is metaframe-locked
when three more synchronization words follow, each exactly MFL words after
the previous one. A word that is not a synchronization word where one is
expected restarts the search. A synchronization word is a control word
(header 10) equal to 64'h78F6_78F6_78F6_78F6. While locked, a missing
synchronization word does not move the metaframe position, and the fourth
consecutive missing one ends metaframe lock. A loss of word lock ends
metaframe lock at once. The receive lane takes MF_LEN at each word 0, so a
new value applies from its next metaframe (section 5.3).

Each lane has five saturating 32-bit counters, listed in the table below.
Every count is made only in the lock state given. The edge is the edge at
which the counter changes, counted from edge 0 of the word as in
section 4.2.

=====  ==========================================================  ===========  ====
Index  Counts                                                      Lock state   Edge
=====  ==========================================================  ===========  ====
0      diagnostic words that fail CRC32                            metaframe    5
1      words with an invalid sync header (00 or 11)                word         2
2      losses of word lock                                         word         2
3      scrambler state words (header 10, bits 63:58 = 001010, in   metaframe    3
       word 1) that differ from the lane's own state
4      metaframe errors, one for each word that is not the word    metaframe    3
       expected in its slot: a missing or wrong synchronization
       word, a word 1, 2 or MFL-1 without header 10 and the type
       bits 63:58 of its framing word, or a control word with bit
       63 = 0 in a payload slot
=====  ==========================================================  ===========  ====

A counter that reaches 0xFFFFFFFF stays there. Each of the four missing
synchronization words that end metaframe lock counts as a metaframe error.

The framing checks and counters 3 and 4 take only header 10 as a control
word, unlike the deskew flag of section 4.3. A word with header 00 or 11
counts in counter 1, and in counter 4 too when it stands in a framing slot.

5 Lane Protocol
===============

5.1 Lane Word
-------------

A lane word has 67 bits. Bit 66 is the inversion flag, bits 65:64 are the
sync header (01 data, 10 control) and bits 63:0 are the payload. Bit 66 is
sent first on the line, then bits 65 down to 0 (Interlaken Protocol
Definition, Revision 1.2, section 5.4).

5.2 Disparity
-------------

The running disparity D starts at 0 on each lane after reset. For each
word, w is the number of ones minus the number of zeros over bits 65:0 as
formed. If D > 0 and w > 0, or D < 0 and w < 0, bits 63:0 are inverted and
bit 66 is set. Otherwise bit 66 is 0. D then adds the ones minus the zeros
over all 67 transmitted bits. The receiver inverts bits 63:0 when bit 66 is
1.

5.3 Metaframe
-------------

A metaframe has MFL words, at the same slots on every lane. MFL is set by
MF_LEN to a multiple of 64 from 128 to 8192 (default 2048). The slots are
given in the table below.

============  ================  =====  =========
Word          Kind              Code   Scrambled
============  ================  =====  =========
0             synchronization   1      no
1             scrambler state   2      no
2             skip              3      yes
3 to MFL-2    payload           0      yes
MFL-1         diagnostic        4      yes
============  ================  =====  =========

The code is the 3-bit kind of tq_tx_kind (KIND_PAYLOAD 0, KIND_SYNC 1,
KIND_SCRAM 2, KIND_SKIP 3, KIND_DIAG 4). All framing words carry sync
header 10. A metaframe holds MFL - 4 payload words, which is at least 124
and so more than the deskew depth of 64 (section 6.4 gives why this
matters).

MF_LEN takes only multiples of 64 because of the deskew addressing
(section 4.3). A lane writes its payload words at successive addresses
modulo 64 and starts again at address 0 with each metaframe. When MFL is a
multiple of 64, the last payload word lands at address 59 and the four
framing words take the places of addresses 60 to 63, so every address is
written again exactly 64 words after its previous write, across the
metaframe boundary as well. With any other length the first rows of the
next metaframe reuse the addresses of the last rows of this one after only
(MFL - 4) mod 64 + 4 words, and a lane further ahead than that overwrites
those rows before they are read. At MFL 2000, for example, a lane 20 words
ahead loses 12 words and repeats 12 in every metaframe.

The transmitter takes MF_LEN for the next metaframe when it schedules the
diagnostic word, 12 edges before the quads' slot edge X of that word (word
MFL-1). The metaframe in progress therefore keeps its length, and a value
written by the core at edge X-13 or earlier applies from the next
metaframe. Each receive lane takes MF_LEN at edge 2 of its word 0
(section 4.2), with the value that the core held at edge 0 of that word,
because the quad registers tq_cfg_mfl once.

A write performed from edge X-12 up to edge 0 of a receive lane's next
word 0 reaches that lane one metaframe before the transmitter, so the two
disagree for one metaframe. The lane then misses its synchronization words,
counts metaframe errors, loses metaframe lock at the fourth miss and locks
again, and the link aligns again. Words sent in between are lost. A write
outside that window changes the transmitter and the receive lanes at the
same metaframe boundary. Both ends of a link must use the same length.

The framing words have the formats below (bits 63:0, before scrambling).

================  ==========================================================
Word              Bits 63:0
================  ==========================================================
synchronization   64'h78F6_78F6_78F6_78F6
scrambler state   {6'b001010, S[57:0]}, S the scrambler state (section 5.4)
skip              64'h1E00_0000_0000_0000
diagnostic        {6'b011001, mask in bits 57 down to 58-NUM_LANES (lane l
                  in bit 58 - NUM_LANES + l), zeros down to bit 34, bit 33
                  lane status, bit 32 link status, bits 31:0 CRC32}
================  ==========================================================

In the diagnostic word, the mask is the lane mask that applies from the next
metaframe (57:46 at 12 lanes, 57:42 at 16 and 57:38 at 20). Lane status is
set when this lane's own receiver is metaframe-locked. Link status is
tq_link_up, which is STATUS bit 0 of the near end. All lanes send the same
mask, enabled or not. The mask and both status bits are taken just after the
lane sends word MFL-2, as given in the ilkn Interface Specification, section
3.2.

5.4 Scrambler
-------------

The scrambler is additive (frame-synchronous) with the polynomial
x^58 + x^39 + 1 and a 58-bit state s. For each payload bit i, from bit 63
down to bit 0, k = s[57] ^ s[38], s becomes {s[56:0], k} and the output bit
is the input bit XOR k. The state advances by 64 steps for each lane word,
whatever its kind. Synchronization and scrambler state words are sent
unscrambled. The scrambler state word carries the state as it stands before
the 64 steps of that word.

The seed after reset for lane l is 58'h123_4567_89AB_CDEF ^ (l << 8), with
l = tq_lane_base + lane within the quad. The receiver advances its state by
64 steps for every word it receives. From the first synchronization word
found after word lock, it also loads its state from the word in slot 1 when
that word has header 10 and type bits 001010, advanced 64 steps for that
word. It loads the state at every such word, also while metaframe-locked,
after comparing it with its own. Once metaframe-locked, it counts a
mismatch (counter 3) when the received state differs from its own.

5.5 CRC32
---------

The diagnostic word carries a CRC32 with the polynomial 0x1EDC6F41. The
register starts at all ones. Bits 63 down to 0 of each word enter MSB
first, not reflected, over the unscrambled payload bits of all words of the
metaframe in order: the synchronization word, the scrambler state word with
bits 57:0 taken as zero, the skip word, the payload words, and the
diagnostic word with bits 31:0 taken as zero. The field holds the complement
of the final register.

5.6 Burst and Idle Control Words
--------------------------------

Burst and idle control words stand in payload slots with sync header 10 and
bit 63 set. The fields are given in the table below.

=======  ====================================================================
Bits     Field
=======  ====================================================================
63       1
62       1 burst control word, 0 idle control word
61       SOP: the burst that follows starts a packet (0 in idle control words)
60:57    EOP format of the data before this word: 0000 none, 0001 EOP with
         error, 1bbb EOP with bbb valid bytes in the last data word
         (000 means 8). 0010 to 0111 are taken as no EOP
56       reset calendar: the first of the 16 entries is entry 0
55:40    in-band flow control, 16 calendar entries, bit 55 first, 1 = XON
39:32    channel of the burst that follows (0 in idle control words)
31:24    0
23:0     CRC24
=======  ====================================================================

Data words have sync header 01 and carry 8 bytes, byte 0 in bits 63:56.
Word 0 of a user beat (us_tx_data[63:0]) is sent first, and the stream word
equals the user word without a byte swap.

5.7 CRC24
---------

The CRC24 uses the polynomial 0x328B63. The register starts at all ones for
each control word. Bits 63:0 of each covered word enter MSB first, not
reflected: the data words since the previous control word of the stream
(burst or idle), then the control word itself with bits 23:0 taken as zero.
The field holds the complement of the final register.

5.8 Calendar
------------

The calendar has CAL_LEN entries (16, 32, 48 or 64 by register, default 64).
Entry e names channel e mod 8. Each burst or idle control word of the
stream carries the next 16 entries, continuing from where the previous
control word stopped and wrapping at CAL_LEN. Every control word therefore
starts at a multiple of 16, and its bit 55-k (k = 0 to 15) holds
~us_fc_xoff[k mod 8]. us_fc_xoff is sampled at the framer stage A edge of
the group that holds the control word, one edge before stage B forms it
(edge 1 for the burst control word of a bypassing beat).

The framer counts control words modulo G = CAL_LEN/16 with a counter n,
which core reset alone sets to 0. A control word sets bit 56 when n is 0,
and n then becomes (n + 1) mod G. A new CAL_LEN takes effect with the next
control word that the framer forms. That word sets bit 56 when n mod G is 0
for the new G, and the count continues from there. A mask switch does not
touch the count.

The receiver keeps the far end's XON state per channel (FAR_XON) and gives
it to tx_sched. Because every control word starts at a multiple of 16
entries, entry k of a word names channel k mod 8 for every CAL_LEN, so the
receiver needs no calendar position. Entries c and c + 8 both name channel
c, and the later one holds the far end's latest state. FAR_XON[c] is
therefore entry c + 8 (bit 47 - c) of the last stream control word that
passed CRC24. It changes at deframer stage 4 of that word's row (section
4.2). FAR_XON is all ones after reset and while the link is not aligned.
The control words up to and including the first burst control word after
alignment are not used (section 4.5).

5.9 Striping and Cadence
------------------------

Stream word i goes on the enabled lane at position i mod N of row
floor(i/N), where N is the number of enabled lanes and positions count
enabled lanes in lane order. A row is one payload slot on every lane. An
enabled lane with no stream word for its position gets an idle control word,
which is part of the stream and carries the calendar. A disabled lane gets
the fill word 64'h8000_0000_00D6_3DBA with header 10 in each payload slot.
It is an idle control word with bits 62:24 zero (no EOP, bit 56 clear, every
calendar entry off) and a CRC24 over the word alone. The fill word is not
part of the stream. It does not advance the calendar count or restart the
stream's CRC24, and the receiver discards it. The framing words of a
disabled lane are sent as on every other lane.

Word k of every 134-cycle period is presented in cycle floor(134k/25),
k = 0 to 24, so the gaps are 5 or 6 cycles. ln_tx_valid is high in exactly
those cycles, on all lanes together. The phase of the periods after reset is
given in the ilkn Interface Specification, section 2.2.

6 Lane Mask Switch
==================

6.1 Transmitter
---------------

LANE_MASK is written over AHB and holds the last accepted value (reset all
ones). The transmitter keeps two masks: the active mask (TX_MASK), which
stripes the current metaframe, and the announced mask (tq_tx_mask_next),
which the diagnostic words of the current metaframe carry on all lanes.
tx_cadence loads the announced mask from LANE_MASK at every edge that sets
tq_tx_slot, except for the slot of a diagnostic word. The switch then
follows the edges in the table below. X is the edge at which the quads
sample the slot of word MFL-2, the last payload word, which the gearbox
samples at X+2. Xs is the same edge for word 0 of the next metaframe.

=========  ===================================================================
Edge       Action
=========  ===================================================================
X-1        last load of the announced mask in this metaframe, with LANE_MASK
           as it stands before the edge
X+1        the quads sample tq_tx_mask_next
X+2        each lane takes the mask, its lane status and the link status
           into its diagnostic word
Xs-1       TX_MASK takes the announced mask, and the announced mask is
           loaded again for the next metaframe
=========  ===================================================================

The first payload row of the next metaframe and every row after it are
striped with the new TX_MASK. The striping of section 5.9 continues with the
next stream word on the new set of lanes, and the calendar count carries on.

The cases where requests meet are decided as follows.

* A write that the core performs at edge X-2 or earlier is announced in this
  metaframe and applies from the next one. A write at edge X-1 or later is
  announced one metaframe later.
* Two writes before one announcement: the last one wins, and the earlier
  value never appears on the link.
* A write while a switch is announced but not yet applied: the announced
  switch still applies at the next metaframe, and the new value is announced
  in that metaframe and applies one metaframe later.
* A write of zero is ignored. LANE_MASK keeps its value, STATUS bit 2
  (mask_rejected) is set and stays set until written with 1, and the access
  completes OKAY.
* A write equal to the active mask changes nothing on the link.

STATUS bit 1 (mask switch pending) is high while LANE_MASK differs from
TX_MASK, and also while the mask announced in the last diagnostic words
differs from TX_MASK. It follows both conditions one core_clk cycle late.

6.2 Receiver
------------

A quad reports the mask of the first diagnostic word of each metaframe that
passes CRC32 on one of its metaframe-locked lanes, enabled or not, on
tq_rx_mask with a tq_rx_mask_valid pulse (ilkn Interface Specification,
section 3.3). Each report loads the receiver's next mask, except that a mask
of zero is ignored, also for the confirmation of section 4.3. Of several quads that report in the same edge, the
lowest-numbered one is taken. RX_MASK takes the next mask at edge W + 1,
where W is the edge at which the reference lane writes the first payload
word of a metaframe, so the whole first row, read from W + 2 on, is
destriped with it. While the link is not aligned, a confirmed mask is loaded
at once instead (section 4.3).

If no diagnostic word of a metaframe passes CRC32, the next mask keeps its
value. That value is the mask in use, so nothing changes unless this
metaframe announced a switch (section 6.4).

6.3 Order and Loss
------------------

Both ends change the mask at the same payload row, so the stream word order
continues across a switch and no word is lost or repeated. The lane mask
model (section 13) checks this for all orders of mask writes, diagnostic
slots, per-lane skew and CRC32 failures on some lanes, and also checks that
the calendar position continues and that no state is left without a next
step.

6.4 Limits
----------

The model showed two limits, which the design accepts.

If the diagnostic words of all lanes fail CRC32 in the metaframe that
announces a switch, the receiver keeps the old mask for one metaframe. That
metaframe's words are destriped wrongly and the packets in it end with
us_rx_err, through CRC24 failures. Because each diagnostic word announces
the mask in use, the receiver is back in step from the next metaframe.

The receiver holds one next mask. A lane's diagnostic word of a metaframe
must therefore not arrive before that metaframe's first row is read. The
skew that the receiver tolerates (less than 62 words, section 4.3) is below the
smallest payload length (124 words), so this holds for all MF_LEN values.
The model loses words when the skew reaches the payload length.

7 Registers
===========

The registers live in the core domain (module csr) behind the AHB-Lite slave
on hclk (module ahb_slave). The map is given in the table below. Fields,
reset values and the outcome of each access are specified in the ilkn
Interface Specification, section 4.

============================  =============  ================================
Address                       Name           Function
============================  =============  ================================
0x000                         ID             0x494C4B4E
0x004                         LANE_MASK      enabled lanes
0x008                         MF_LEN         metaframe length
0x00C                         CAL_LEN        calendar length code
0x010                         STATUS         aligned, pending, mask_rejected
0x014                         LANE_LOCK      metaframe lock per lane
0x018                         TX_MASK        mask used by the transmitter
0x01C                         RX_MASK        mask used by the receiver
0x020                         FAR_XON        far end's calendar per channel
0x024                         CRC24_ERRORS   control words failing CRC24
0x028                         COUNTER_CLEAR  any write clears every counter
0x02C                         ALIGN_SET      lanes that can be enabled
                                             without a new alignment
0x100 + 0x20 x lane + 4 x k   LANE_COUNTER   counter k (0 to 4) of a lane
============================  =============  ================================

An access crosses with a toggle handshake. The AHB side loads the address
and write data into the crossing registers while the crossing is idle, and
issues the request by inverting reg_req at the next hclk edge. reg_req
passes sync_2ff into core_clk. The core performs the access in five
core_clk cycles, loading reg_rdata at the last edge, and answers at the next
edge by setting reg_ack equal to the request, together with reg_error, and
reg_ack passes sync_2ff back. The AHB side then
ends the transfer with ahb_hreadyout, with ERROR when reg_error is 1. The
crossing registers do not change until the answer has arrived, so the core
may copy them at any time while it sees a request pending. The rules around
a reset of either domain are given in the ilkn Interface Specification,
sections 4.3 and 5. The counters of the quads are read over tq_cnt_addr and
tq_cnt_data. The quad registers both, so the data stand on tq_cnt_data two
edges after the address is driven (ilkn Interface Specification, section
3.3).

8 Memories
==========

The 16 memories are the kit's fake register files, two-port with separate
read and write clocks (both on core_clk here), a registered read 218 ps
after the clock, and a bit write mask. Setup and hold are 50 ps. A read and
a write of one address in one edge return the old word. Their Liberty is one
typical view, so they carry a 10% derate, and the figures that rest on
them are estimates. They have no GDS and are black boxes in DRC and LVS.
All signal pins lie on the west edge in M4, and M1 to M4 are blocked over
the macro.

===================  =============  ===========  ==========================
Macro                Count          Size (um)    Use
===================  =============  ===========  ==========================
fakeregfile_64x64    12 (3 a quad)  8.36 x 28.0  deskew, one per lane
fakeregfile_128x64   4              8.36 x 33.6  channel buffer
===================  =============  ===========  ==========================

9 Throughput
============

The payload throughput follows from the cadence and the framing overhead,
as derived in the table below. It scales with NUM_LANES.

==========================================  ===================================
Quantity                                    Value
==========================================  ===================================
lane word rate                              186.57 Mwords/s
lane words per cycle, 12 lanes              12 x 25/134 = 2.239
framing overhead at MFL 2048                4/2048
control word overhead, 256-byte bursts      1/33
payload per lane                            186.57 x 64 x 2044/2048 x 32/33
                                            = 11,555 Mb/s
payload per link, 12 lanes                  12 x 11,555 Mb/s = 138.7 Gb/s
payload words per cycle, 12 lanes           2.167, against 4 on the user bus
==========================================  ===================================

The requirements' figure of about three of the bus's four words per cycle is
for 16 lanes. At 12 lanes the link carries three quarters of it.

The testbench prints payload_mbps as the receive payload over the steady
window, all lanes together, at 1.0 GHz.

10 Latency Figures
==================

The testbench prints the figures below. Edges are rising edges of core_clk.

=========================  =====  ============================================
Figure                     Bound  Definition
=========================  =====  ============================================
tx_latency_cycles          13     largest, over the beats measured, of the
                                  edges from the edge that samples an
                                  accepted beat (us_tx_valid and
                                  us_tx_ready[us_tx_chan]) to the edge at
                                  which the gearbox samples the beat's first
                                  word on ln_tx_data (ln_tx_valid high),
                                  without contention
rx_latency_cycles          15     largest, over the words measured, of the
                                  edges from the row's arrival edge to the
                                  edge at which the word is sampled on
                                  us_rx_*
rx_latency_spread_cycles   0      largest, over the lanes, of the maximum
                                  minus the minimum of that lane's receive
                                  latency after alignment, across mask
                                  changes
=========================  =====  ============================================

The row's arrival edge is the last edge at which a word of that row is
sampled at ln_rx_data, over all lanes that are metaframe-locked, enabled or
not. It is the reference lane's sampling edge. A beat is without contention
when no other beat is queued or being sent and the link is idle. The design
values are 12 for the transmit figure, 11 + floor(l/4) for lane l on
receive (13 at most with 12 lanes, section 4.2) and 0 for the spread.

11 Port Budgets
===============

11.1 Functional Mode
--------------------

The port delays of the functional mode are those of the requirements and the
locked limits: 350 ps on the lane ports, 500 ps on the user bus and 1.8 ns
on AHB. Budgets are counted from the mean clock arrival at the registers.

11.2 Shift Mode
---------------

In shift mode both clocks run at 200 MHz (5.0 ns). The locked limits fix
the clocks but leave the port delays to the project. An input and output
delay of 1.0 ns (20% of the period) is set on all ports other than the
clocks, including scan_in and scan_out.

In shift mode only the scan path moves data, from scan_in through one chain
to scan_out, with a flip-flop at each end. 1.0 ns covers the scan routing
outside the block at either end and leaves 4.0 ns for the first or last
flip-flop and its wire, so the shift timing is set by the chains' hold and
never by a port. No functional transfer is timed in shift mode, so the
other ports take the same value. It keeps the paths through them
constrained, because an unconstrained endpoint fails the flow.

11.3 Quad Ports
---------------

A quad's budgets are derived from the top's transport cycle beside it, as
given in the table below.

=============  ========  =======================================================
Ports          Delay     Derivation
=============  ========  =======================================================
tq_* inputs    0.25 ns   driven by top registers through about 60 um of wire
                         and one buffer
tq_* outputs   0.25 ns   registered in the quad, received by a top register
                         after the same distance
ln_* ports     0.38 ns   the top's 0.35 ns plus a few um of feed-through from
                         the block edge
=============  ========  =======================================================

All tq_* outputs are driven by registers. tq_rx_rd_en and tq_rx_rd_addr go
straight to the memories' read pins, so the 0.25 ns input delay plus wire
must leave the macro's 50 ps setup within the 1.0 ns cycle.

12 Physical Design
==================

12.1 Flow
---------

Each level is laid out by the scripts of ``flow/`` in the stages given in
the table below. Each stage saves its database, so a run restarts at the
first stage whose inputs changed. The quad is laid out first, because the
top is synthesized and placed against the quad's routed views.

===========  =====================================================================
Stage        Work
===========  =====================================================================
1_floorplan  outline from the synthesized netlist, macros, taps, pins and grid
2_scan       plain flip-flops swapped for their scan twins
3_place      global placement, scan chains stitched by location, port buffers,
             setup repair and legalization
4_cts        clock trees, a buffer of its own for each channel-buffer input
             whose net also feeds logic, then setup and hold repair at the slow
             and fast corners
5_route      global route, repair on its parasitics, detailed route and fillers
6_eco_func,  setup and hold repair on extracted parasitics with both modes
6_eco_shift  timed at the slow and fast corners, then the touched nets routed
             again. The second pass repairs what the routing of the first
             changed, and each frees the mode pins of its own mode for the
             slew check
7_finish     extraction, ``final.odb``, DEF, netlist and SPEF
views        LEF abstract and one Liberty view per corner, each corner in a
             session of its own
GDS          streamed from the final DEF with the kit's cells and, at the top,
             the quad's GDS
===========  =====================================================================

Every stage may add only cells of the approved list, and the setup repair
only sizes, buffers and swaps threshold flavours, so that the logic stays as
synthesized. The figures of this section come from the layout of run
signoff-05 unless another run is named.

12.2 Outlines
-------------

The floorplan scripts derive each outline from the synthesized netlist.
Plain flip-flops are counted at the area of their scan twins and every port
adds one BUFx2 port buffer, so that the core holds the cells at the target
utilization of 52% once scan is inserted. The outlines of both levels are
given in the table below. The top's utilization counts the
four quads as macros.

==========  ==========  ==========  =====================  ============  ============
Level       Cell area   Macro area  Die (um)               Aspect        Utilization
            (um2)       (um2)                                            routed
==========  ==========  ==========  =====================  ============  ============
ilkn_quad   3,057       702         83.00 x 89.37          1.08          55.2%
ilkn_top    5,422       1,124       133.92 x 384.48        2.87          76.4%
==========  ==========  ==========  =====================  ============  ============

The quad's core needs (3,057 + 702) / 0.52 = 7,228 um2, a square of 85.0 um.
The column of three deskew macros with their 2 um halos is
3 x 30.0 - 2.0 um tall, plus one track grid step of 0.192 um, which is
88.19 um. The column is kept whole, so the core is stretched to that height,
which gives an aspect of 88.19 x 88.19 / 7,228 = 1.08 within the 1.2:1
limit. Snapped to the 0.270 um rows and 0.054 um sites, the core is
81.918 x 88.290 um, and a margin of 0.540 um on each side gives the die.
Repair, clock trees and hold buffers raise the utilization from 52% to
55.2% after routing.

The top's height is set by the stack of four quads, 89.37 um each, with
three channels of 8.0 um between them, which the 0.192 um track grid widens
to 8.17 um. With a margin of 1.08 um the core is 382.32 um and the die
384.48 um tall. The width is the sum of the parts below.

========================================  ==========  =======================================
Part                                      Width (um)  Reason
========================================  ==========  =======================================
margin and lane buffer band               7.10        1.08 um margin and 6.0 um of rows for
                                                      the 1,644 lane port buffers, snapped to
                                                      the track grid
quads                                     83.00
halo east of the quads                    2.00
strip of the top's logic                  40.72       the larger of the area need and the
                                                      hub (below)
========================================  ==========  =======================================

The area alone would need a strip of (5,422 + 1,124) / 0.52 / 382.32 =
32.9 um. The hub needs more, because the two columns of channel-buffer
macros take 2 x (8.36 + 6.0 + 2.0) = 32.72 um with their pin-access
channels and halos, and a band of logic of 8.0 um lies west of them. The
core is 131.76 um wide and the die 133.92 um, an aspect of 2.87:1.

12.3 Macros and Channels
------------------------

The quad's three deskew macros stand in one column against the east edge of
the core, one beside each lane band, level with the lane's logic to the west
and its group of tq\_ pins to the east. They are 30.0 um apart (28.0 um and a
2.0 um halo) and start at (72.000, 0.576) um. Each macro has a 6.0 um
pin-access channel west of it, where its M4 pins are, which takes buffers
only.

The top places the quads at x = 7.104 um, quad 0 at y = 1.152 um and each
next quad 97.536 um higher. The band west of the quads and the 8.17 um
channels between them take buffers only, because open rows there drew hub
registers 60 um away from the hub and overflowed the global route. The lane
buffer band is 6.0 um wide, because the quads' 2 um halo cuts it back and a
band of 4 um left no row. The four channel-buffer macros form a two-by-two
cluster against the east edge of the core at mid-height, from
(105.984, 157.440) um, with a column pitch of 16.368 um and a row pitch of
35.616 um, each with a 6.0 um pin-access channel west of it and a 2.0 um
halo. Every macro origin lies on the 0.192 um grid, a multiple of the M4 to
M7 pitches, so that macro pins stand on the routing tracks.

12.4 Power Grid
---------------

The grid of each level is given in the table below. Each strap pair is one
VDD and one VSS strap, and the pitch is that of one net.

=========  =====  ===============  ============  ==========================================
Level      Layer  Width (um)       Pitch (um)    Use
=========  =====  ===============  ============  ==========================================
both       M1,    0.018            0.54          rails along the rows
           M2
both       M5     0.120            10.80         straps from the rails upward (ilkn16_top:
                                                 5.40)
both       M5     0.120            1.08          straps over each macro, on its M4 bars
ilkn_quad  M6     0.544            5.40          straps and supply pins
ilkn_top   M8     0.544            10.80         straps, vias to M5 and M9 at a cut pitch
                                                 of 0.114 um
ilkn_top   M9     0.544            10.80         straps and supply pins, with via stacks
                                                 down to each quad's M6
=========  =====  ===============  ============  ==========================================

The static IR drop limit of 3% per rail is shared as 1% in a quad and 2% at
the top, because the drops of the two levels add. The sizes follow from that
share and from the deck, as follows.

* The quad's M6 straps are 0.544 um at 5.4 um, nearly twice as wide and
  twice as many as the first 0.288 um straps at 10.8 um, which dropped 1.27%
  at the deskew macro of lane 2 (run signoff-01).
* A macro's supply pins are M4 bars only 8.36 um long, which straps at
  10.8 um can miss, so each macro has M5 straps of its own at 1.08 um. They
  stay 0.120 um wide, because 0.216 um straps made M4 via pads that the deck
  refuses (M4.W.3, run signoff-03).
* At the top, the grid of the channel-buffer macros cuts the core's M5
  straps only 0.5 um around them. At 2 um, the rows just above the cluster
  met no strap and dropped 2.07% on VDD (run signoff-02).
* In ilkn16_top the VDD strap nearest a channel-buffer column still fell
  within that 0.5 um and was cut over the whole column, so the rows that
  end against the column reached a strap 9 um away, and two leaf clock
  buffers at a row end dropped 1.87% (run ilkn16-signoff-02). Its core M5
  straps stand 5.4 um apart, which took the worst standard cell to 0.81%
  (run ilkn16-close-01).
* A via stack from M5 to M8, or from a quad's M6 to M9, takes the width of
  the upper strap on M6 and M7, where the deck allows at most 0.64 um
  (M6.W.2 and M7.W.2, run signoff-03). M8 and M9 therefore carry 0.544 um
  straps instead of 1.6 um straps.
* Each such via stack has an M6 pad as tall as the M8 strap. Over the
  channel-buffer macros, whose own M5 straps stand 1.08 um apart, no M6
  track passes along an M8 strap, and M6 is the only horizontal signal layer
  there. At a pitch of 5.4 um a fifth of M6 was lost and the global route
  overflowed over the first column of macros (run route-03), so the M8 and
  M9 straps stand 10.8 um apart.

M8 runs along the rails and would block a via stack from M9 to every rail
beneath it, so the thin M5 straps take the rails up to M8. Run signoff-05
measured 0.41% on VDD and 0.43% on VSS in the quad and 1.58% and 1.78% at
the top.

12.5 Pins
---------

The pin counts and spans of each edge are given in the table below. Signal
pins lie on M4 on the west and east edges and on M5 on
the north and south edges.

============  =====================  =====  ============================================
Level, edge   Ports                  Pins   Span (um)
============  =====================  =====  ============================================
quad west     ln_* of 3 lanes        411    y = 13.0 to 81.1, one band per lane
quad east     tq_*, clock, scan      509    y = 8.7 to 78.2, one group per lane
block west    ln_* of 12 lanes       1,644  y = 14.1 to 374.9, each facing its quad pin
block east    us_*, core_clk         581    y = 128.2 to 256.2, the middle third
block north   ahb_*, hclk            87     x = 90.2 to 132.9, over the strip
block south   resets, scan, modes    38     x = 90.2 to 132.9, over the strip
============  =====================  =====  ============================================

A quad has 137 pins per lane on its west edge, in the order ln_rx_data,
ln_rx_valid, ln_rx_slip, ln_tx_data, ln_tx_valid from the south. Its east
edge also has 137 per lane (two 64-bit words, seven strobes and the lane
band's scan pair), 2 x NUM_LANES for the two lane masks and 74 shared pins,
which gives 3 x 137 + 24 + 74 = 509. The shared pins stand in the middle of
the east edge, below the group of lane 1, with core_clk at the middle of
their stretch. Each top lane pin is placed level with the quad pin that it
connects to, so the wire runs straight through its port buffer in the band.

12.6 Clock Trees and Timing Repair
----------------------------------

Each clock tree is built from BUFx12f_ASAP7_75t_L at the root and LVT
buffers of drive 4 to 12, never SLVT, with sink clusters of 24 and a skew
limit of 30 ps. Clock wires are estimated with the RC of M5, on which the
trunks are routed, because the kit's default estimate of 51 ohm/um is
nearly three times that and made the trees deeper than needed. Clock nets
are routed on M4 to M7 at the top and M4 to M6 in a quad. The top's tree
drives each quad's core_clk pin earlier by the quad's insertion delay,
which the tree builder reads from the clock tree path arcs of the quad's
Liberty view.

Once the tree is built, the SDC is read again with the clocks propagated,
so that the port budgets count from the mean arrival of the built tree
(section 11). From then on scan_en is left free, so that hold repair also
covers the shift paths between scan flip-flops, which the functional mode
never times. scan_en then gets a bound of 5 ns, the shift period, because
freed it would be timed at the core period, and into the hclk flip-flops
under the crossing's bound, a path that no mode has. test_mode stays at 0,
because it only switches the reset sources, and freed it would time the
reset bypass into every quad at the core period.

The repairs after the clock tree and after the global route time the slow
and fast corners together, for setup and for hold. Each aims
at a margin of 10 ps beyond the SDC's clock uncertainty (30 ps for setup
and 8 ps for hold on core_clk), because the last repair sees the parasitics
of the global route and the extraction after detailed routing differs from
them. In run signoff-04 the worst hold slack was +9.1 ps in the quad and
+2.0 ps at the top, so the margin at the top was nearly used up.

The ECO stage therefore repairs the routed layout once more, on parasitics
extracted with the same rules as the final views, which gave the same hold
slack as the sign-off's extraction within 0.2 ps. It runs once in the func
mode and once in the shift mode, each with its signed-off SDC, at the slow
and fast corners together, and keeps the logic and the port buffers as
they are (sizing, buffering and threshold swaps only). It aims at 10 ps of
setup and 15 ps of hold, because flat timing of the block read a top
input's hold 3.1 ps worse than the top's own sign-off (runs signoff-04 and
flat-01), and up to 6 ps is allowed for such differences. The
unchanged cells stay where they are, the new and resized ones are
legalized around them, and only the nets that meet a new, resized or moved
cell are routed again before the fillers return. Every net over the slew
limit then gets a BUFx4 after its driver, and the nets of scan_en and
test_mode are checked with their case analysis lifted, because the
sign-off judges their slews although each mode holds them constant.
repair_design is not used there, because on the routed top it buffered
2,800 nets into and over the quads and lost 170 ps of setup. A port's
buffer that the repairs have moved more than 100 um from its pin goes back
beside the pin as a BUFx4, because the port net may not be repaired and its
slew grows with its length. At the top the sign-off's slews run up to 24 ps
above the layout's own on such nets, so its ECO buffers every net from
304 ps, 95% of the kit's limit of 320 ps. With the stage, run signoff-05
met hold by +17.8 ps in the quad and +14.4 ps at the top, and flat timing
by +15.1 ps (run flat-02).

12.7 Scan Chains
----------------

After the floorplan, every plain flip-flop is swapped for the scan
flip-flop of the same drive and threshold flavour (DFFHQNx1 to SDFHx1, for
example), with SE on scan_en. The kit has no scan flip-flop with an
asynchronous reset, so the four reset synchronizer flip-flops and the AHB
slave's two start flip-flops keep their masters and stay out of the chains.

After global placement the scan flip-flops of each clock are split into
equal bands from the south, one band per chain. Each band is stitched in
rows of 1.08 um that run east and west in turn, from its scan_in bit to its
scan_out bit, and a chain never ends on the first stage of a synchronizer.
The chain lengths are given in the table below.

=========  ========  ========  =====================  ======================
Level      Bits      Clock     Band                   Flip-flops
=========  ========  ========  =====================  ======================
ilkn_quad  0 to 2    core_clk  one per lane band      1,351, 1,351, 1,352
ilkn_top   12 to 15  core_clk  four of the top logic  1,581, 1,582, 1,581,
                                                      1,582
ilkn_top   16        hclk      the AHB slave          80
=========  ========  ========  =====================  ======================

Bits 0 to 11 of the top pass straight to the quads (section 2.3).

13 Model Checking
=================

The ordering rules of the link were model-checked with Murphi (rumur) before
the RTL of tx_rotator, rx_align and rx_destripe was written. The models are
model/murphi/mask_switch.m and model/murphi/rx_align.m. model/murphi/run.sh
builds each configuration, compiles the verifier with -O2 -mcx16, runs it
with 2 threads and a time-out of 300 s, and fails on an unexpected result.

13.1 Models
-----------

The lane mask model covers the transmitter striping stream words onto the
enabled lanes, the announcement in the diagnostic words, the application at
the next metaframe's first payload row, lanes with independent bounded skew,
a receiver taking the mask from any lane whose diagnostic word passes CRC32,
and destriping. Its size is 3 lanes, 3 payload rows a metaframe, 4 calendar
groups of 16 entries, a skew of up to 2 words and two mask writes of any
value, zero included. Burst and idle control words are chosen freely for
every stream word. A word that a state does not expect is an error.

The alignment model runs the receive side cycle by cycle: 3 lanes in two
quads, a cadence of 2 words in 11 cycles (gaps of 5 and 6), a metaframe of
9 words with 5 payload rows, a deskew table of 4 entries per lane, the
reference search with the candidate rule of section 4.4, the row read and a
mask switch at any metaframe. Lanes 1 and 2 start at any cadence phase and
up to one word ahead of or behind lane 0.

Both models leave out word lock, scrambling, the CRC computations and the
value of data words. What each model leaves out beyond that is given in the
table below.

============  ==============================================================
Model         Left out
============  ==============================================================
mask_switch   cycle timing (words move in steps), the separate framing
              words (synchronization, scrambler state and skip are one
              word), more than 3 lanes, 3 payload rows or two mask writes,
              and skew beyond 2 words
rx_align      stream content and control words, the real cadence and
              metaframe length, more than 3 lanes or a skew of more than one
              word, and the RTL's reference rule with its search set,
              disabled lanes and confirmed mask (section 4.4)
============  ==============================================================

13.2 Results
------------

``make model`` runs both models on a clean checkout in 255 s with two
threads (commit d18442d), 38 s for the three configurations of the lane mask
model and 217 s for the five of the alignment model, each within the
five minutes that a model may take outside CI. The results of that run are
given in the table below, with the verifier's time and the time with the
build of the model. An expected counterexample is searched with one thread,
so its trace is the shortest one and the same on every run.

=========================  ========  ===========  ============  ========  ======  =============================
Configuration              Expected  States       Rules fired   Verifier  Total   Result
=========================  ========  ===========  ============  ========  ======  =============================
mask_switch                pass      1,021,872    4,064,944     10 s      18 s    no error
mask_switch_all_crc32      fail      206,495      877,185       5 s       13 s    fill word taken as stream word
mask_switch_short_mf       fail      100,729      259,293       0 s       7 s     stream word dropped
rx_align                   pass      19,313,965   19,908,559    90 s      96 s    no error
rx_align_read1             pass      18,802,135   19,396,729    91 s      96 s    no error
rx_align_read1_lockrow     fail      407,722      407,722       3 s       9 s     stale entry read
rx_align_lockrow           fail      511,084      511,084       3 s       8 s     output cycle changed
rx_align_own_latency       fail      511,084      511,084       4 s       8 s     output cycle changed
=========================  ========  ===========  ============  ========  ======  =============================

The configurations differ from the models only in constants.
mask_switch_all_crc32 lets the diagnostic words of all lanes fail.
mask_switch_short_mf has 2 payload rows and a deskew of 2 words.
rx_align_read1 reads one edge after the reference lane's write.
rx_align_read1_lockrow also takes the reference from the first payload word
alone, and rx_align_lockrow does so with the read two edges after the write.
rx_align_own_latency measures a lane's latency from its own write instead
of the row's last write.

13.3 Counterexamples
--------------------

mask_switch_all_crc32: LANE_MASK is written with 1 (lane 0 only) in the
first metaframe, and the diagnostic words of all three lanes fail CRC32.
The transmitter stripes the next metaframe on lane 0 alone, while the
receiver keeps mask 7 and takes the idle fill of lane 1 as a stream word
(33 steps).

mask_switch_short_mf: LANE_MASK is written with 1 in the first metaframe.
The first row waits in the deskew buffer while lane 0 delivers the rest of
the metaframe and its diagnostic word. The receiver applies mask 1 to that
first row, one metaframe early, and drops the stream word of lane 1
(16 steps).

rx_align_read1_lockrow: lanes 0 and 2 start at cadence phase 0 and lane 1
at phase 5, all at the same word. All three write the first payload word in
one edge, and lane 0 becomes the reference. On the next metaframe lane 1
writes row 0 one edge after lane 0, which is the edge of the read, and the
read returns the entry of the previous metaframe (62 cycles).

rx_align_lockrow: lanes 0 and 1 start at phase 0 and lane 2 at phase 5,
all at the same word. Lane 0 becomes the reference. Lane 2 writes the first
row one edge after lane 0 and a later row in the same edge, so the time
from a row's last write to its read differs by one cycle between the two
rows (69 cycles).

rx_align_own_latency: the same start. The full-period rule takes lane 2 as
the reference, and every read finds its row. Lane 0 writes one row one edge
before lane 2 and another in the same edge, so its latency counted from its
own write differs by one cycle between the two rows (69 cycles).

Each counterexample is a testbench case, listed in the design review table.
