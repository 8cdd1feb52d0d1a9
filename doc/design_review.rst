..
   -----------------------------------------------------------------------------
   design_review.rst : review findings, fixes and covering tests
   -----------------------------------------------------------------------------

======================================
ilkn Design Review: Findings and Tests
======================================

1 Review of the Plan
====================

The architecture plan was reviewed against the requirements before any
design work, by working concrete cases through it. The findings and their
fixes are listed in the table below. A test named run=NAME is the testbench
run +test=NAME, a test named rx_align:NAME is a case of the unit testbench of
rx_align (ilkn testbench, section 8), and a run named place-NN is a layout run
with its own record. Both testbenches run in CI. An entry that starts with
"partly" gives what is covered and then what is not.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
1    A one-beat packet on an idle link reaches the   serious   tx_ingress admits a beat only in a cycle from   run=latency: one- and two-beat
     holding registers just after the last payload             which its first word reaches a payload slot     packets 135 cycles apart at MFL
     row of a metaframe. The four framing slots                within the bound, counting the burst control    128, every cadence phase, bound
     push the gearbox sample to edge 30 to 34,                 word. us_tx_ready closes for 19 or 20 cycles    13, with offers required at
     against the bound of 13.                                  in 10,977 at MFL 2048 with all lanes enabled.   every word position from MFL-3
                                                                                                               to 3 of the next metaframe with
                                                                                                               all lanes and with lane 0
                                                                                                               alone. run=model_check: at MFL
                                                                                                               2048 with all lanes,
                                                                                                               us_tx_ready must close once,
                                                                                                               for 19 or 20 cycles, across one
                                                                                                               metaframe boundary (20 cycles,
                                                                                                               0.18%)
2    Lanes A and B tie at lock, A is taken as the    serious   The reference lane is the latest over a full    rx_align:ties_1_2 and
     latest, and B writes one edge later on some               cadence period, and the read comes two edges    ties_0_11: two lanes write the
     rows. A read one edge after A's write meets               after its write.                                first payload word of the
     B's write and returns the entry 64 rows                                                                   search in the same edge, which
     older.                                                                                                    the bench confirms, and one is
                                                                                                               a cycle later on 59 of 128
                                                                                                               words. Every word is checked,
                                                                                                               and each row must be read two
                                                                                                               edges after its last write.
                                                                                                               Model: rx_align_read1_lockrow
                                                                                                               shows the fault
3    Lane 4 has the least fill. Disabling lane 0     serious   The word of lane l always leaves in segment     run=mask_switch, every lane's
     moves it from row position 4 to 3, so its                 l mod 4 in cycle floor(l/4) of its row.         receive latency before and
     latency drops by one cycle under traffic.                 A disabled lane's segment is not valid.         after disabling lane 2, below
                                                                                                               the reference lane 5, under
                                                                                                               traffic
4    The mask 0x0001 is changed to 0x0003 and        serious   The receiver takes the announced mask from any  run=mask_switch, 0x0001 to
     lane 0's diagnostic word fails CRC32. The                 lane, enabled or not, whose diagnostic word     0x0003 with lane 0's diagnostic
     receiver keeps 0x0001 and loses lane 1's                  passes CRC32.                                   word corrupted in the
     words of the next metaframe.                                                                              announcing metaframe
5    The far end turns channel 3 off, its queue is   serious   The bypass is taken only for a channel that     run=calendar_xoff, channel 3
     empty and the scheduler is idle. A channel 3              the far end's calendar leaves on.               off at the far end on an idle
     beat passes the bypass onto the lanes.                                                                    link, no burst of it sent and
                                                                                                               the packet of channel 5
                                                                                                               delivered
6    A two-beat packet arrives in consecutive        serious   The bypass also applies while the scheduler     run=latency, second beats of
     cycles. Beat 2 finds the scheduler busy with              serves the beat's own channel and that          two-beat packets offered in
     its channel, goes through the channel buffer              channel's queue is empty.                       consecutive cycles on an idle
     and reaches the gearbox at edge 14.                                                                       link with all lanes, bound 13
7    The four channel buffer macros and about        serious   The strip is about 40 um wide, with the macros  partly: runs place-02 and
     770 um2 of hub registers do not fit a 20 um               as a two-by-two cluster east of the hub. The    place-03, top placed at 76.9%
     strip beside quads 1 and 2.                               block is about 127 x 368 um at three lanes      and 77.2% in a die of about
                                                               per quad.                                       128 x 384 um, setup met. The
                                                                                                               global route of place-03 has
                                                                                                               39 short gcell edges, all in
                                                                                                               the west strip. No congestion
                                                                                                               map or detailed route yet
8    Bits 57:42 hold 16 lanes, but five lanes per    minor     The field takes bits 57 down to 58-NUM_LANES.   no run record. A scratch
     quad give 20.                                                                                             synthesis and loopback at
                                                                                                               LANES_PER_QUAD = 5 were made
                                                                                                               but are not recorded in runs/
===  ==============================================  ========  ==============================================  ===============================

2 Findings of the Specification and the Models
==============================================

The faults in the table below were found while the specification was
written and the Murphi models were run. The models' configurations are
named as in the ilkn Specification, section 13.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
9    A lane whose cadence phase differs from the     serious   The receive latency is counted from the row's   run=latency, each lane at
     reference lane's by part of a word gets its               arrival edge (the last lane's sample of the     11 + floor(l/4) from the row's
     words one edge earlier on some rows. Its                  row), so the spread is 0 by construction of     arrival at random phases and
     latency from its own ln_rx_data sample                    the read schedule.                              skews, spread 0 required.
     alternates between two values, so a spread                                                                run=phase_skew, constant
     of 0 counted per lane cannot be met.                                                                      latency per lane. Model:
                                                                                                               rx_align passes, and
                                                                                                               rx_align_own_latency shows
                                                                                                               the fault
10   The reference lane is taken from the first      serious   The reference search runs for a full cadence    rx_align:ties_1_2 and
     payload word alone. Lane 2 is later than                  period after the last first write (134          ties_0_11, as for finding 2:
     lane 1 on some rows only. The read finds the              edges) and takes the lowest-numbered lane       two edges from every row's last
     right words, but the time from a row's last               whose write count is the lowest at every edge   write to its read.
     write to its read changes by one cycle.                   of the window.                                  run=phase_skew and run=latency,
                                                                                                               constant latency per lane at
                                                                                                               the top. Model:
                                                                                                               rx_align_lockrow shows the
                                                                                                               fault. The RTL's rule is not
                                                                                                               model-checked
11   As in 10, with the read one edge after the      serious   As in 10, and the read stays two edges after    rx_align:ties_1_2 and
     reference lane's write. Lane 1 writes row 0               the reference lane's write.                     ties_0_11, as for finding 2. A
     of the next metaframe in the edge of the                                                                  read one edge after the earlier
     read, and the read returns the entry of the                                                               lane's write fails them. Model:
     previous metaframe.                                                                                       rx_align_read1_lockrow shows
                                                                                                               the fault

12   LANE_MASK is written with 1 and every lane's    minor     None. The next metaframe's diagnostic words     partly: model configuration
     diagnostic word fails CRC32 in the announcing             repeat the mask in use, so the receiver is      mask_switch_all_crc32 shows
     metaframe. The receiver keeps the old mask and            back in step one metaframe later. The packets   the loss. No run corrupts every
     takes lane 1's idle fill as a stream word for             in the lost metaframe end with us_rx_err.       lane's diagnostic word, so the
     one metaframe.                                                                                            us_rx_err marks and the
                                                                                                               recovery are not checked
13   A lane runs more words ahead than a metaframe   minor     The receiver holds one next mask, which needs   partly: run=mask_switch at MFL
     has payload rows. Its diagnostic word arrives             the skew below the payload length. The deskew   128 with lane skews up to 40
     before the first row of the same metaframe is             depth (64) is below the smallest payload        words, not the 62 allowed.
     read, and the new mask is applied one                     length (124), so MF_LEN's range ensures it.     Model: mask_switch passes with
     metaframe early.                                                                                          the skew below the payload
                                                                                                               length, mask_switch_short_mf
                                                                                                               shows the fault
14   The mask changes while the quads form their     serious   The announced mask is loaded at the             run=mask_switch: four LANE_MASK
     diagnostic words, so lanes or quads announce              metaframe's last payload slot and held          writes 44 to 20 cycles before
     different masks.                                          through the diagnostic slot.                    the diagnostic slot, which must
                                                                                                               be announced partly in their
                                                                                                               own metaframe and partly in the
                                                                                                               next (2 and 2). Every run
                                                                                                               compares the masks that all
                                                                                                               lanes announce at every
                                                                                                               diagnostic slot
15   core_rst_n asserts while an AHB access waits    serious   The hclk side ends a waiting transfer with      run=reset_core, a read of
     for the core's acknowledge. The core is in                ERROR as soon as it sees the core reset.        CAL_LEN in flight when
     reset and never answers, so the bus hangs.                                                                core_rst_n asserts must end
                                                                                                               with ERROR
16   hresetn asserts with an access in flight. The   serious   The first access after hresetn waits until      run=reset_fabric, a write to
     core finishes it after the hclk side has been             the core side has finished the dropped          CAL_LEN in flight at hresetn,
     reset, and a new access could take the old                access. It completes within 20 hclk cycles.     then transfers at the first
     acknowledge.                                                                                              three hclk edges after the
                                                                                                               release. The third returns the
                                                                                                               dropped write's value within
                                                                                                               20 hclk cycles
17   MF_LEN is written under traffic. The            minor     None at first, because a change of MF_LEN is    partly: as for M4
     transmitter changes the metaframe in                      not hitless. Revised after finding M4 of the
     progress, the receive lanes change at their               second review.
     next word 0, and the receiver loses
     metaframe lock.
18   A lane that was not locked during the           serious   Enabling such a lane, or its loss of lock       run=phase_skew: lane 4's loss
     reference search is enabled later. Its words              while enabled, clears alignment and starts a    of lock clears alignment, the
     can arrive after the reference lane's, and                new search.                                     link aligns without it, lane 4
     the reads return stale entries.                                                                           is enabled again and a new
                                                                                                               alignment is required, then
                                                                                                               traffic with every word
                                                                                                               checked. rx_align:late_lane, a
                                                                                                               lane down at the search is
                                                                                                               enabled three words late, and
                                                                                                               an enabled lane relocks one
                                                                                                               word later
===  ==============================================  ========  ==============================================  ===============================

3 Model Runs
============

Every configuration of model/murphi/run.sh gave the expected result in the
last run, as given in the ilkn Specification, section 13. The passing
configurations cover the mask switch with any order of two mask writes
(zero included), CRC32 failures on some lanes and a skew of up to two words,
and the receive alignment with every cadence phase, a skew of up to one
word either way and a mask switch at any metaframe. The models do not cover
word lock, scrambling, CRC values, resets or the register crossing, which
the testbench runs above cover.

The alignment model chooses the reference lane with a candidate rule, while
the RTL uses the rule of finding 10, which was not model-checked. The RTL's
rule takes a lane that is latest or level on every row, and the model's
passing results follow from that property (ilkn Specification, section 4.4).
The rules added after findings S2 to S5 (search set, disabled lanes,
confirmed mask) were not model-checked either. They are simulated by the
unit testbench of rx_align.

4 Changes after the First Review
================================

The changes in the table below alter the reviewed plan. The figures that
depend on them were recomputed in the ilkn Specification, and the second
review (section 5) covered them.

==================================  ==============================================  ===============================
Change                              Effect                                          Specification
==================================  ==============================================  ===============================
LANES_PER_QUAD 3 instead of 4,      12 lanes, 12 deskew and 4 channel buffer        sections 1.2, 9 and 12
after the first synthesis           macros (16, not 20), payload 138.7 Gb/s,
                                    quad outline about 85 x 85 um
Deframer of four stages (edges      Receive latency 11 + floor(l/4), 13 at most     section 4.2
7 to 10) instead of two             with 12 lanes and 15 with 20, bound 15
Reference lane rule of the RTL      Same property as the model's rule, not          section 4.4
                                    model-checked itself
==================================  ==============================================  ===============================

5 Second Review
===============

The changed plan was reviewed a second time, against the requirements and
the ilkn Specification alone, by working concrete cases through it as in the
first review. The findings are listed in the table below.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
S1   MF_LEN is 2000 and one lane runs 20 words       serious   MF_LEN takes multiples of 64 only, so every     partly: run=registers refuses
     ahead. The last 12 rows of a metaframe share              deskew address is written again exactly 64      MF_LEN values that are not
     deskew addresses with the first 12 rows of the            words later. The skew tolerance is less than    multiples of 64.
     next one, written only 16 words later. The                62 words at every MF_LEN.                       run=reset_fabric, MFL 192 with
     lane ahead overwrites them before they are                                                                59 to 61 words of lane skew.
     read, so 12 words are lost and 12 repeated in                                                             rx_align:skew_128, skew_192,
     every metaframe.                                                                                          skew_320 and skew_2048, 62
                                                                                                               words less one cycle, every
                                                                                                               word checked.
                                                                                                               rx_align:skew_128_exact,
                                                                                                               exactly 62 words: the search
                                                                                                               must not end
S2   Lane 7 never locks and the far end writes       serious   In rx_align: while the link is not aligned, a   run=phase_skew, lane 4 never
     0xF7F. RX_MASK still enables lane 7, so the               mask that one quad reports twice with no other  locks and LANE_MASK drops it.
     search never starts and the link never aligns.            mask in between loads RX_MASK and restarts the  RX_MASK must keep its value
                                                               search.                                         until the second announcing
                                                                                                               metaframe, then the link
                                                                                                               aligns.
                                                                                                               rx_align:disabled_latest,
                                                                                                               late_lane and far_ahead also
                                                                                                               load RX_MASK from a confirmed
                                                                                                               mask
S3   A mask switch disables the reference lane,      serious   In rx_align: a loss of lock of the reference    rx_align:reference_lost: the
     which then loses lock. Its writes time every              lane clears alignment, enabled or not.          reference lane is disabled,
     read, so reads stop while STATUS shows the                                                                reads keep its timing, then it
     link aligned.                                                                                             loses lock. Alignment must end
                                                                                                               within 8 edges and return
                                                                                                               without it. Not at the top, for
                                                                                                               the bench's time budget
S4   A disabled lane is the latest and is chosen as  serious   The reference lane is chosen among the enabled  rx_align:disabled_latest: a
     the reference. The enabled lanes are read as              lanes only, and a disabled lane that falls      lane disabled at the search and
     late as it, which holds the receive latency               behind them leaves the search set.              5 words behind must leave
     above the bound.                                                                                          ALIGN_SET, and the reads follow
                                                                                                               the latest enabled lane. Not at
                                                                                                               the top, for the bench's time
                                                                                                               budget
S5   A disabled lane loses lock and locks again one  serious   A lane leaves the search set when it loses      rx_align:relock_later: a
     word later. It is then enabled without a new              lock, and a mask that enables a lane outside    disabled lane of the search
     search and read one word stale.                           the set clears alignment.                       relocks one word later, leaves
                                                                                                               ALIGN_SET without ending the
                                                                                                               alignment, and its enable
                                                                                                               starts a new search with no
                                                                                                               stale word. Not at the top, for
                                                                                                               the bench's time budget
S6   A port accepts a transfer while its logic is    serious   For AHB, fixed with case R3 (section 7): a      run=reset_fabric, transfers
     in reset. AHB transfers in the first two hclk             transfer in the first two hclk edges after      from the first hclk edge after
     cycles after hresetn rises complete OKAY                  hresetn rises is kept and performed. For the    hresetn are performed.
     without effect, and a beat offered in the                 user bus none: the raw reset reaches only the   run=reset_core: core_rst_n
     cycle in which core_rst_n asserts is taken and            synchronizers, so the port cannot react before  asserts while a beat is offered
     lost.                                                     the first edge, and the outcome is specified.   with us_tx_ready high. The beat
                                                                                                               must be taken at the next edge
                                                                                                               and never reach the lanes, and
                                                                                                               the outputs are at reset value
                                                                                                               from the second edge
M1   Pin access to the channel-buffer cluster is     minor     The floorplan keeps a 6 um pin-access channel   runs route-01 and route-02: the
     not planned. Every macro has its signal pins              under a soft blockage west of each macro,       first routes left 1,283 faults
     on its west edge in M4, under M1 to M4                    halos of 2 um elsewhere and the two columns     at the pins, from vias beside
     blockage.                                                 8 um apart. V4 is kept out of a 60 nm strip     the macros' supply bars. With
                                                               along the pin edge, so that each pin is         the V4 strip the top routes
                                                               reached by an M4 wire.                          with no fault
M2   The quad outline leaves no margin for scan. It  minor     The floorplan sizes the core from the areas of  run place-03, quad at 53.3%
     is sized from the netlist before scan                     the scan flip-flops and one buffer per port.    utilization after scan swap
     insertion, which has plain flip-flops and no                                                              and placement, global route
     port buffers.                                                                                             overflow 0
M3   The quad's port budgets assume 60 um of wire    minor     None. Flat timing of the routed levels meets    run flat-01: worst setup +87.3
     from the top's registers, while quads 0 and 3             setup and hold on every path that crosses a     ps top to quad and +138.7 ps
     stand 95 to 180 um from the hub.                          quad's edge, at SS and FF in both modes.        quad to top at SS, worst hold
                                                                                                               +17.8 ps top to quad at FF
M4   The outcome of an MF_LEN change is              minor     The transmitter applies a new MF_LEN at the     partly: run=registers, the
     understated. The transmitter changes the                  next metaframe boundary and the receive lanes   metaframe in progress keeps
     metaframe in progress, the receive lanes                  at their next word 0. The window in which a     its length and the next takes
     change at their next word 0, so the two                   write still makes them disagree is specified.   the last value written. No run
     disagree for one metaframe at every write                                                                 writes MF_LEN under traffic or
     under traffic.                                                                                            checks the receive lanes
M5   A lane more than 62 words ahead keeps the       minor     Release 1.1: the LANE_AHEAD register names      release 1.1: rx_align:far_ahead,
     search from ending, and nothing shows why the             the lanes 62 words or more ahead of the latest  skew_2048_exact, skew_128_exact
     link does not align.                                      lane (ilkn Interface Specification, section     and ahead_disabled of the
                                                               4.2; section 9 below). Release 1.0 has no       patched unit bench; run=
                                                               status bit, and its outcome and the search      lane_ahead of the patched top
                                                               through the far end's mask are specified        bench. Release 1.0:
                                                               there.                                          rx_align:far_ahead, a lane 70
                                                                                                               words ahead at MFL 2048, no
                                                                                                               alignment for six metaframes
                                                                                                               with LANE_LOCK all ones and
                                                                                                               ALIGN_SET 0, then the far end
                                                                                                               disables it and the link
                                                                                                               aligns.
                                                                                                               rx_align:far_ahead_short, at
                                                                                                               MFL 128 the link aligns one
                                                                                                               metaframe out of step
===  ==============================================  ========  ==============================================  ===============================

Finding S2 is covered by the phase_skew run. Findings S3 to S5 are covered
by the unit testbench of rx_align and not at the top, because each needs
several metaframes of lock changes and the twelve runs of the top testbench
already take about 40 s. The specification first gave the skew tolerance
of finding S1 as 62 words. The unit testbench found that at exactly 62 words
the search never ends, because the earliest lane's count is full in the edge
in which the latest lane's restarts, while the RTL was built for lanes less
than 62 words apart. The specification now bounds the skew below 62 words,
and the case at exactly 62 words requires the outcome of finding M5.
The registers run checks that the metaframe in progress keeps its length
when MF_LEN is written, but no run writes MF_LEN under traffic. Finding M3
is closed by flat timing (run flat-01), and M5 is closed in release 1.1 by
the LANE_AHEAD register, while release 1.0 has no status bit and its outcome
is specified in the ilkn Interface Specification, section 4.2. At MFL 128 a lane 66 or more words ahead aligns
one metaframe out of step instead of holding the search. S6 is fixed for AHB
and accepted for the user bus with its outcomes specified in the ilkn
Specification, section 2.2, and the ilkn Interface Specification,
section 5.

6 Faults Found Since
====================

Reading the RTL against the second review's fixes found three more faults.
They are listed in the table below.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
P1   Header 00 on a data word of channel 2 whose     serious   A word with header 00 or 11 is stored with bit  run=errors: header 00 on a data
     bits 63:62 are 11 and bits 34:32 are 5. It is             63 clear, so the deframer takes it as a CRC24   word of channel 2 whose bits
     stored as a control word and acts as a burst              failure with no fields.                         63:62 are 11 and bits 34:32 are
     control word, so the rest of the packet is                                                                5 (set on the line). The word
     delivered on channel 5 and the packet on                                                                  is not delivered, nothing
     channel 2 gets no end marker.                                                                             reaches channel 5, the packet
                                                                                                               ends with us_rx_err and
                                                                                                               CRC24_ERRORS rises by two
P2   Lanes 0 to 10 enabled, lane 11 disabled and 80  serious   The overflow test counts enabled lanes only,    rx_align:disabled_ahead_80 and
     words ahead at MFL 2048. Its write count is               and a disabled lane still full when the window  disabled_ahead_90 at MFL 2048:
     full whenever the enabled lanes report, so the            opens leaves the search set.                    the link must align without the
     search never ends and the link never aligns.                                                              lane in ALIGN_SET. Not at the
                                                                                                               top, where each case takes
                                                                                                               three metaframes of 10,977
                                                                                                               cycles
P3   Lane 11 disabled and 10 to 20 words behind the  serious   The same change: the window now opens on the    rx_align:disabled_behind_10 and
     enabled lanes. The window opened late, every              enabled lanes' counts, and the trailing         disabled_behind_20 at MFL 2048,
     enabled count stood above the minimum, every              disabled lane leaves the set by step 4 of the   every word checked. Not at the
     lane was marked ahead and lane 0 became the               search.                                         top, as for P2
     reference, so words were read stale.
===  ==============================================  ========  ==============================================  ===============================

P1 is covered by the errors run, and P2 and P3 by the unit testbench of
rx_align, which failed both on the unit as it stood before their fix. They
are not run at the top, because each needs MFL 2048 for three metaframes.

7 Third Review
==============

A third review of the plan, by reading the plan and the requirements, sent
the five cases in the table below. Each was run on the design as it stood,
by a directed test, and the specification settles the behaviour that the
plan had left open.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
R1   One beat of channel 0 opens a burst with no     serious   Fixed. A burst closes without EOP once its      run=stream_rules: 40 beats of
     EOP, and the user holds its next beat behind    (held)    channel has nothing buffered, arriving or       channel 1 behind an open
     a long packet of channel 1. Channel 1's queue             queued, and the framer opens a new burst, SOP   channel 0 packet are all
     fills, us_tx_ready[1] falls and neither side              0, before a data word that follows an idle      taken, and no data word
     moves again. Data also followed idle control              control word.                                   follows an idle control word
     words inside a burst.
R2   hresetn falls just before the edge that         serious   Fixed. The register request rises one hclk      partly: run=fabric_races,
     launches a write. The request flop takes 1      (held)    edge after the write data are taken and is      hresetn at 80 points across
     while some data flops take their reset                    cleared only by the acknowledge or the core     the cycle of a write. The
     value, and the core writes a wrong value.                 reset, so a disturbed request never rises.      hardware race itself cannot
                                                                                                               be shown in RTL simulation
R3   The first AHB transfer after hresetn rises is   serious   Fixed. A start in the two edges while the       run=reset_fabric and
     taken by the bus while the slave is still in    (held)    reset synchronizer still holds the slave is     run=fabric_races, transfers
     reset, completes OKAY and is lost.                        kept, ahb_hreadyout is low in its data phase,   from the first edge after each
                                                               and the access is performed after the reset.    release
R4   A marker that ends channel 2's packet and       minor     Already handled. us_rx_chan names the new       run=stream_rules: markers that
     starts channel 5's has one channel field.       (held     burst's channel, and the end marker's byte      end channel 2 and start
                                                     for the   count and error flag belong to the channel of   channel 5 carry 5 and close
                                                     plan)     the data word before it.                        channel 2's packets
R5   A lane absent at lock is enabled later, its     serious   Already handled. Only enabled lanes take part   run=stream_rules: the last
     words arrive after the fixed read point, and    (held     in lock, and enabling a lane outside the        lane's PHY is down at lock,
     stale words enter every row.                    for the   alignment search set starts a new search. The   it comes up three words
                                                     plan)     new ALIGN_SET register shows that set.          behind, stays out of
                                                                                                               ALIGN_SET, is enabled, and
                                                                                                               the link searches again with
                                                                                                               no CRC24 error
===  ==============================================  ========  ==============================================  ===============================


8 Review of the Register Crossing
=================================

A review of the register crossing against the top's sign-off configuration,
whose qualified crossing rests on holding registers that stand still while
the synchronized request or acknowledge loads them, found the fault in the
table below. The register crossing bench is described in the testbench's
README, section 9.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
C1   hresetn cuts a write after its request has      serious   The address is taken at the start into          crossing_tb (make
     risen, and a transfer starts at the first                 registers of its own. The crossing registers    crossing-bench), the rule
     hclk edge after the release. The start                    load only in CAPTURE while the request and the  asserted at hclk 4.0, 1.1 and
     reloads the address and data holding                      synchronized acknowledge are both low, so a     9.3 ns with hresetn across a
     registers while the interrupted request is                transfer after an interrupted one waits there   write and core reset pulses,
     still up. This is safe only while hclk runs               until that handshake has ended, at any ratio    and every outcome checked.
     at a quarter of core_clk, where the core has              of the two clocks.                              run=fabric_races at hclk 4 ns,
     taken the request before the start. Near the                                                              1.1 and 9.3 core periods. Both
     core period the core performs the new                                                                     fail on the slave before the
     transfer's direction in place of the write.                                                               fix, the run at 1.1 core
                                                                                                               periods only. Zero-delay RTL
                                                                                                               simulation, no netlist
===  ==============================================  ========  ==============================================  ===============================


9 Review of the LANE_AHEAD ECO Plan
===================================

The plan of the LANE_AHEAD ECO (ilkn ECO Plan, section 1), which closes
finding M5 in release 1.1, was reviewed against the requirements and both
specifications by working the cases of the table below through its rule,
cycle by cycle: lanes exactly 61 and 62 words ahead at MFL 128, 192 and
2048, a mask switch during a search, a clear and a set at one edge, each
reset alone in mid-search, and a read over the register crossing at hclk
periods of 4.0, 1.1 and 9.3 ns. The review ran nothing.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
E1   With rounds limited to 2 x MF_LEN cycles        serious   The limit is half a metaframe, 43/16 x MF_LEN   rx_align:skew_128_exact,
     (0.373 of a metaframe), a lane 62 words ahead             cycles. Only the round after the largest gap    skew_2048_exact, far_ahead,
     at MFL 128 never sets its bit, because the                between first payload words can close, so a     round_limit_515 and 516 of the
                                                                                                               patched unit bench
     rounds from either side last 332 and 353                  lead of 62 words or more up to half a
     cycles. At MFL 2048 leads from 764 to 1,284               metaframe names the leading lanes at every
     words set nothing, and from 1,285 words the               length, 62 and 63 words at MFL 128. Above half
     other eleven lanes are named.                             a metaframe the lanes behind are named, as the
                                                               specification states.
E2   The 53 new flip-flops on the nearest leaf       serious   Four or more new flip-flops on one leaf get a   run eco-02: the release's
     nets load them from 24 to about 50 sinks,                 copy of its buffer on the same parent net, at   repair stages in both modes
     which clocks released sinks later, among them             most 24 each, so released sinks keep their      at SS and FF, and the ECO's
     u_csr.counter_value at the end of the flat                load. The release's repair stages run again     sign-off and flat timing
     worst path. Repairing only paths through new              on the ECO, in both modes at both corners,
     cells would not see it.                                   with the slew buffers, and flat timing is run
                                                               on the ECO's netlist.
E3   The second case of the Interface                minor     The second case starts at a lead of MFL - 61    Specification text only; not
     Specification's section 4.2 starts at MFL -               words, and the table says so.                   simulated
     61, not MFL - 62: at MFL - 62 the lanes behind
     are full at the closing edge and are named.
E4   A lane 332 cycles ahead (61.94 words) writes    minor     Specified: a lane within one cycle of 62 words  Specification text only; not
     row r + 62 one edge late on some rows. At MFL             may set its bit and the link may still align    simulated
     2048 the search is held for three metaframes,             later. Software reads LANE_AHEAD while STATUS
     the bit is set, and the link then aligns with             bit 0 is 0.
     the bit still set.
E5   The plan stitches the new flip-flops "in        minor     The stage places the new cells first and then   scan shift check on the ECO's
     placement order" before they are placed, and              stitches them. The chain's length is given in   netlist (make signoff-eco)
     the chain grows from 1,581 to 1,635 flip-flops            the ECO's record.
E6   Removing the displaced fillers conflicts with   minor     Fillers are removed and placed again as in the  frozen check of the ECO's
     a frozen placement that lets no released cell             release's ECO stage. They are physical cells    sign-off
     be removed.                                               and not counted as logic.
E7   The plan leaves out the register map entry,     minor     The Interface Specification's register map,     rx_align:ahead_clear (set over
     the word-write rule of the clear, the                     sections 4.2 and 5 and the reset section of     clear); every unit bench case's
     concurrent cases of a set against a clear and             the Specification are brought to the patched    reset clears the bits that the
     a read at a change, and tests of each reset               design. Tests of each reset alone are added.    case before set in a search;
     alone during a search.                                                                                    run=lane_ahead (hresetn alone
                                                                                                               keeps the bit); the crossing
                                                                                                               bench's reads and clears at
                                                                                                               three hclk periods and after
                                                                                                               each reset
E8   Found by the crossing bench of release 1.1,     serious   None in release 1.1, which changes only         crossing bench at hclk 1.1 ns,
     not by the review. At hclk 1.1 ns a core                  LANE_AHEAD. The released slave and csr keep     listed as the miss
     reset pulse of 0.6 ns lands just after the                their handshake, and the case stays a listed    crossing_bench_eco/hclk_1.1;
     core's synchronizer has taken a request. The              miss. At hclk 4.0 and 9.3 ns the same trials    it passes at 4.0 and 9.3 ns
     slave ends the transfer with ERROR, the core              pass.
     performs the write after it, and that
     acknowledge meets the next transfer's request
     edge, so the slave waits in WAIT_ACK for ever.
===  ==============================================  ========  ==============================================  ===============================

Finding M5 is closed in release 1.1 by the LANE_AHEAD register, for a lead of
62 words up to half a metaframe. A lead beyond half a metaframe names the
lanes behind, and a lead of MFL - 61 words or more still aligns one metaframe
out of step, as the Interface Specification, section 4.2, states. Finding E8
holds for release 1.0 as well, whose crossing bench does not reach that
phase, and it bounds the fix of finding C1, which was made for any ratio of
the two clocks. The hclk period of the specification is 4.0 ns.

10 Review of the 16-Lane Derivative Plan
========================================

The ilkn16 Plan was reviewed against the requirements and both
specifications, by working the cases of its own section 8 through it: the
diagnostic word and a mask switch of quad 3's lanes under traffic,
LANE_AHEAD on lane 15, receive latency at minimum fill, transmit at full
rate over 8 channels with the calendar turning channels off, each reset
alone in each phase of a register transfer at hclk 4.0, 1.1 and 9.3 ns, and
the hub against the narrower strip. The review modelled the crossing as the
specifications stated it and swept the reset's start and width. Its
findings, and those of the first layouts, are listed in the table below. A
test named crossing:NAME is a check of the crossing bench.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
D1   A 0.6 ns core_rst_n pulse in any phase of a     serious   The crossing is a toggle handshake. The AHB     crossing: the reset phase
     write, at any of the three hclk periods: the              side always waits for the core's answer, and    trials (core_rst_n and hresetn
     write is performed after its ERROR or twice,              the core absorbs a request without performing   in five phases) and the
     or a stale acknowledge ends the next transfer             it while in reset, so every request is          directed case of finding E8,
     (finding E8 at 1.1 ns). At 9.3 ns the AHB                 answered once and never performed after its     at 4.0, 1.1 and 9.3 ns, all
     side misses the pulse in 77% of phases.                   ERROR (Interface Specification, section 5).     passing; they fail on release
                                                               The review's proposed asynchronous view of      1.1's handshake at all three.
                                                               the core reset, which needs two more reset      run=reset_core and
                                                               flip-flops, is not needed.                      run=reset_fabric
D2   An access in the first cycle after a short      minor     The outcome is stated: ERROR without a request  crossing:first_cycle
     core reset ends OKAY at 4.0 and 9.3 ns,                   while the AHB side still sees the reset, a
     against "completes with ERROR".                           normal transfer after that.
D3   A transfer at hclk 1.1 ns takes 12 to 16        minor     The bound is 5 hclk and 8 core_clk cycles,      crossing bench, whose limits
     cycles, against the bound of 10 hclk cycles.              10 hclk cycles at 4.0 ns, and twice that        follow the period
                                                               after an interrupted access.
D4   The channel-buffer cluster with its pin         serious   The macros stand in two columns of two          runs ilkn16-place-01 and
     channels and band of logic needs a strip of               against the east edge, one on each side of      ilkn16-route-01; the placed
     40.7 um, which makes the block 2.83:1, under              the user pins' middle third. The strip takes    design check holds the columns
     the aspect goal.                                          its width from the top's area and a 20 um       in CI
                                                               band beside the columns: 36.4 um, 2.91:1.
D5   The plan's strip width leaves out the core      minor     The plan gives the outline of the build.        run ilkn16-place-01
     margins.
D6   At 13 enabled lanes the last group of a row     minor     The Interface Specification states N = 5, 9     run=short_groups: lanes 1, 6
     has one word, but the admission rule names                and 13. The RTL takes the size of the last      and 11 off, a beat at every
     only 5 and 9 lanes.                                       group, so it already held at 13.                cadence phase and at each of
                                                                                                               the 16 edges before the last
                                                                                                               payload slot, each within 13
                                                                                                               edges, then traffic at 13, 14
                                                                                                               and 15 lanes
D7   The plan says the reference lane's quad         minor     Reworded: quad 0 leaves first.                  run=latency, 11 + floor(l/4)
     leaves first.
D8   The plan's quad count disagrees with the        minor     27,044 was the first synthesis of earlier RTL   run ilkn16-synth-01
     27,044 of the Specification, section 1.2, and             (run synth-01). The plan and the
     gives no block total.                                     Specification, section 1.3, give the
                                                               derivative's counts and the total, 131,678.
D9   Lane vectors and figures are left at 12         minor     The Interface Specification is at 16 lanes and  not covered by a test
     lanes in the specifications and the plan.                 lists what differs from 1.x; the
                                                               Specification keeps 1.x's figures and lists
                                                               the derivative's in section 1.3.
D10  Found by the first layout. The quad's four      serious   The macros stand in one row along the south     run ilkn16-layout-01; the
     deskew macros as a cluster in the middle of               edge, with the east pins above it.              placed design check
     the east edge stand between the lane logic
     and the east pins, and the global route
     overflows on M6 over them.
D11  Found by the layout. With the quad's west       serious   The quad's west pins take the whole edge.       run ilkn16-route-01
     pins also above the row, the top's lane
     buffer band beside quad 3 has 430 nets to
     cross in 456 tracks, and its route fails.
D12  Found by the first sign-off. test_mode runs     serious   scan_en and test_mode are repaired at           electrical check of the
     the whole stack to the four quads, and one                placement with the mode pins freed.             sign-off
     buffer leaves 1.26 ns of slew at quad 3.
===  ==============================================  ========  ==============================================  ===============================

The review also expected the framer's paths into quad 3, release 1.x's
worst, to fail over the taller stack, and checked that a register at the
quad's slice would still meet both latency bounds, with no edge to spare.
The first layouts met the clock without it (runs ilkn16-place-01 and
ilkn16-route-01). Finding E8 is closed in the derivative by row D1, and
stays open in releases 1.0 and 1.1.

11 Review of the Hand-off
=========================

The hand-off of ilkn16 was reviewed as a chip team receives it, with only
the folder that ``make handoff`` builds (its README, the views and SDCs of
both levels, the two specifications, BUILD and SHA256SUMS) and the
requirements. The review read every view into open chip tools: both LEFs
with the kit's technology LEF, the Liberty views, both netlists linked with
the kit's cells and the quad's views, the SPEF, each SDC of each mode and
corner alone, and the GDS in KLayout. It timed the top with the quad's
Liberty views in both modes at three corners, and flat at SS, and compared
the pin map, the budgets and the README's figures with the views. It read
the views of a development build of commit f3739d6, before the closure of
run ilkn16-close-01. Its findings are listed in the table below, with the
run that shows each fix.

===  ==============================================  ========  ==============================================  ===============================
No.  Failing case                                    Severity  Fix                                             Covered by
===  ==============================================  ========  ==============================================  ===============================
H1   Each shift SDC read alone into OpenSTA leaves   serious   The hand-off's shift SDC holds the SE pins of   make handoff (handoff-sta:
     5,428 endpoints of the quad and 1,259 of the              the scan flip-flops at 1 and leaves scan_en     every SDC read alone into
     top without a clock. scan_en held at 1 at its             free. Worst shift hold at FF was unchanged      OpenSTA, no endpoint without a
     port makes the clock gates' test enable                   in the review's trial (+16.6 ps quad,           clock), and make
     constant, and OpenSTA then passes no rising               +15.2 ps top). The project's SDC keeps the      handoff-sta-bad, which fails
     edge through them.                                        port form, which the layout's timer and the     on the port form. Run
                                                               sign-off time in full.                          release-03
H2   The reset rule of the Interface                 serious   The rule is gone. The slave turns the held      crossing bench, reset pairs and
     Specification, section 4.3, is not in the                 access into a read before it clears the         cut writes at 1.1, 4.0 and
     README, whose table says that the core runs               request toggle, so no order or length of the    9.3 ns (run bench-07)
     on unchanged under hresetn alone. A bus reset             two resets repeats a write (Interface
     just after a core reset can repeat the last               Specification, section 4.3; Integration
     register write.                                           Notes, section 3.2).
H3   The release of core_rst_n and hresetn is        serious   One statement in every document: both assert    Integration Notes, sections
     given three ways: released synchronously                  asynchronously. hresetn is released on an hclk  3.1 and 4.2; Specification,
     inside (README), hresetn synchronously to                 edge as AHB-Lite requires, within the setup     section 2.2
     hclk (Specification), and a setup arc with no             arc that the Liberty view gives. core_rst_n
     input delay in the SDC and Liberty.                       may be released at any time, because its
                                                               synchronizer is inside, and its setup arc
                                                               bounds only the wire to that synchronizer.
H4   The README describes release 1.x's 12-lane      serious   The Integration Notes describe ilkn16 and its   Integration Notes, every
     block: die, gearbox count, quad insertion,                views, with release 1.x's differences in one    section, figures from run
     scan chains, memories and margins.                        table at the end.                               release-03
H5   The views cannot be traced to a sign-off:       serious   The release's hand-off is built by the release  run release-03, BUILD and the
     BUILD names a commit with a changed working               run from a clean checkout of the release        README's release table
     tree, and the README's provenance is release              commit, which BUILD and the README name with
     1.x's.                                                    the run.
H6   No power figure: the Liberty views carry no     serious   The Integration Notes give each level's power   Integration Notes, section 5,
     power, the README gives no current, and the               at TT on the workload, the current per rail,    figures from run
     IR figures do not say where the supply was                and the IR model, ideal supplies over every     ilkn16-signoff-03
     modelled. The LEF obstructs M8 and M9 over                M9 pin shape. The chip's bumps or pads must
     the whole die, so a chip strap cannot cross               reach every M9 strap through V9, because the
     them.                                                     kit has only its pad layer above M9.
H7   DRC is described only for the memories, and     serious   The Integration Notes give the deck, the share  Integration Notes, section 8
     the README asks the chip's GDS merge for                  of windows that it ran on, its result, and
     memory layouts that the kit does not have.                that the 20 memories are empty cells with no
                                                               layout anywhere in the kit.
H8   M8 straps are said to cover the whole block,    minor     Reworded: M8 covers the strip and the           Integration Notes, section 5
     but run over the strip and the channels only.             channels; the quads are fed from M9.
H9   scan_en and test_mode have a 200 ps budget      minor     The budget is stated as the block's share of    Integration Notes, section 4.2
     that nothing checks, and scan_en takes up to              the shift cycle, with the delay inside the
     1.56 ns at SS to the scan enables.                        block, which the hand-off's shift SDC times
                                                               to the clock gates.
H10  The memories' 10% derate is not a bound: the    minor     The margins through the memories are given as   Integration Notes, section 8
     kit's cells move 47% from TT to SS.                       estimates, with the derate.
H11  The Liberty views give the cell area (29,279    minor     Stated in the Integration Notes; the LEF gives  Integration Notes, section 2.1
     and 5,287 um2), not the footprint.                        the footprint.
H12  The time of an AHB transfer is given as 5       minor     One bound: 7 hclk and 10 core_clk cycles, 10    Interface Specification,
     hclk and 8 core_clk cycles (which is 7 hclk               hclk cycles at 4.0 ns, as the crossing bench    section 2.5; crossing bench
     at 4.0 ns, not 10), and as 8 cycles.                      checks it, with 8 measured.
===  ==============================================  ========  ==============================================  ===============================

The review also found the quad's tq_cfg_mfl[13] unconnected in its netlist
and asked whether MF_LEN 8192 still works. It does: the quad uses MF_LEN
only as MF_LEN - 1 on 13 bits (rx_framing), and the low 13 bits of that
difference do not depend on bit 13, so synthesis removed the input's load.
The review confirmed the checksums, the cell list and the SLVT share, the
pin map against the requirements' edges, the SDCs' budgets and clocks, the
Liberty views' corner order, the SPEF annotation and the GDS's cells and
sizes. It did not finish DRC in its time (18 rules, no marker), did not run
LVS or a commercial timer, and had no database for IR drop.
