..
   -----------------------------------------------------------------------------
   bench-07-port-faults.rst : tests of six port faults of release 2.0
   -----------------------------------------------------------------------------

==============================================
Run bench-07: six port faults of release 2.0
==============================================

Release 2.0 (commit 499a325) was checked at the ports of ilkn16_top against
its documents, and six faults were found in the RTL. Each was mended in a
commit of its own, and each has a test in the project's testbench that
fails on the RTL of 499a325 and passes on the mended RTL. The tests were run
on the mended RTL in the working tree and, for the failures, on scratch
trees that held the RTL of 499a325 with the new benches (``CROSSING_TREE``,
``RX_ALIGN_RTL`` and a copy of the top bench). The faults, their mends and
their tests are given in the table below.

===  =================================  =========  ==========================================
No.  Fault                              Mend       Test
===  =================================  =========  ==========================================
1    us_tx_ready[c] falls with room     d765871    room check in every run of ilkn_tb, and
     after a buffer pointer wraps                  the extra-bench run channel_room
2    alignment window opens at an edge  cdf7bbf    rx_align cases lead_128_66,
     at which a count becomes full                 lead_192_fifth_0 to 3, disabled_level
3    a quad's report in the edge of a   8d8d3a2    rx_align cases confirm_quad_2_6 and
     lower quad's is not counted                   confirm_quad_2_40
4    a short core reset inside hresetn  d4403ef    crossing bench, reset pairs (step 7) and
     repeats the last write                        cut writes (step 9)
5    reg_ack, reg_error and reg_rdata   8dc74a9    make csr-answer-check, and the crossing
     decide from the reset separately              bench's answering edges (step 8)
6    ahb_hreadyout low at power-up      390d529    crossing bench, power-up runs (8 seeds
     while hresetn is low                          at each period)
===  =================================  =========  ==========================================

1 Failures on release 2.0
=========================

Fault 1. The held-beat count of tx_ingress subtracted the two 5-bit
{wrap, slot} pointers inside a 6-bit cast, so from the write pointer's wrap
to the read pointer's it read 32 beats too high. channel_room failed at
every wrap, and the room check failed 9 of the 12 main runs (all but
latency, registers and model_check), and the counter bench's saturation run::

    ERROR cycle 125: us_tx_ready[3] low at edge 125 while us_tx_ready is f7, with at most 14 beats of channel 3 held (0 taken two edges before, ready 0 the cycle before)
    NOTE 320 beats of channel 3 on the lanes after 460 cycles, ready refused in 72 cycles over 9 runs
    ERROR cycle 77255: us_tx_ready[6] low at edge 77255 while us_tx_ready is bf, with at most 13 beats of channel 6 held ...

Faults 2 and 3. Every new rx_align case failed but lead_128_64, which is a
check of the rules at a lead that the fault does not reach. All four trials
of lead_192_fifth failed at 16 lanes (two of four at 12)::

    ERROR edge 530787 lead_128_66: aligned 1035 edges after lock with lane 5 66 words ahead
    ERROR edge 532902 lead_192_fifth_0: aligned 1375 edges after lock with quad 0 62 words and 0.2 cycles ahead of lane 12
    ERROR edge 542377 disabled_level: ALIGN_SET 0057, expected 007f
    ERROR edge 544498 confirm_quad_2_6: RX_MASK ffff at the next report, 654 edges after quad 2 reported fffe twice, expected fffe

Fault 4. The reset pairs failed at all three hclk periods, with 58, 14 and
100 first reads that returned the written value instead of the reset
value (4.0, 1.1 and 9.3 ns)::

    ERROR 149399.370 ns: reset_pairs first_read: core_rst_n of 2 core cycles inside hresetn, hresetn for 8 edges, after a write of e4aa to 004 at hclk 4.00 ns: first read of 004 gives 0000e4aa, expected 0000ffff
    ERROR 149399.370 ns: reset_pairs repeated: ... the write took effect again after the first reset at 149323.670 ns (1 times)

Fault 5. A zero-delay simulation gives every flop the reset at once, so
the answering-edge sweep passed on release 2.0 (81 of 99 trials ended with
ERROR). The structural check failed::

    ANSWER FAIL rst_n reaches reg_ack$_DFFE_PP_/D through logic alone
    ANSWER FAIL rst_n reaches reg_error$_DFFE_PP_/D through logic alone
    ANSWER FAIL rst_n reaches reg_rdata[0]$_DFFE_PP_/CLK, reg_rdata[0]$_DFFE_PP_/D, ... through logic alone
    ANSWER FAIL 5 flops take the core reset into the answer, where one must decide it

Fault 6. Seeds 1, 2, 4, 7 and 8 of the power-up run failed at each period::

    ERROR 4.370 ns: power_up reset_value: hclk edge 1 with hresetn low since time 0 (seed 2): ahb_hreadyout 0, ahb_hresp 0, ahb_hrdata 00000000

2 Passes on the mended RTL
==========================

On the mended RTL (commits d765871 to 8dc74a9, with the tests of commits
fc42504 and 6a2c7e0 in the working tree) every new test passes:
rx_align_bench with 35 cases, the twelve main runs and the three runs of
the extra bench (channel_room 532 cycles, 0.03 s), the counter bench, and
the crossing bench at 4.0, 1.1 and 9.3 ns with 8 power-up seeds each::

    rx_align_bench: PASS (35 cases, 0 listed misses)
    crossing-bench hclk 1.1 ns: PASS
    crossing-bench power-up hclk 1.1 ns: PASS (8 seeds)
    ANSWER flops that take the reset into the answer: 1
    ANSWER   core_up$_DFF_P_
    csr-answer-check: PASS

The answering-edge sweep ends with ERROR in 48 of 99 trials on the mended
RTL. A reset at the edge that samples a read now lets that read end OKAY
with its own data, and no trial ends OKAY with the data of the read before.

The fault 4 mend clears ``reg_write`` when both resets are seen, also
while a request may still be pending. The crossing bench's assertion that
the holding registers stand still, as first written for this run, failed
seven times on it at 1.1 ns in the cut writes::

    crossing_tb.holding_while_pending: CROSSING holding registers changed at the hclk edge of 123937.820 ns while a request was pending (hclk 1.10 ns)

The outcome checks passed in those trials. The clear is needed there: a
clear that waited for the answer would never happen at power-up, where both
toggles are unknown, and the request toggle could then never be cleared.
The Interface Specification, section 4.3, now states the clear as the one
change of a holding register while a request may be pending, and the core
uses the flag four core_clk edges after it takes it. The assertion was
split: ``holding_while_pending`` holds ``reg_addr`` and ``reg_wdata``, and
``write_flag_while_pending`` fails any other change of ``reg_write``. It
was seen to fail on a copy of the slave that clears the flag under hresetn
alone::

    crossing_tb.write_flag_while_pending: CROSSING reg_write changed at the hclk edge of 20983.370 ns while a request was pending without both resets seen (hclk 4.00 ns)

3 Figures kept
==============

The sign-off's bench check on the mended RTL (``--only design,bench`` on
the working tree at commit 8dc74a9, before the new tests) gave the figures
of release 2.0: 16 lanes, 184,875 Mb/s over 16 lanes (11,555 Mb/s per lane with the
workload's bursts of up to 256 bytes), transmit latency 12, receive latency
14 (11 + floor(l/4)), spread 0. The crossing bench's transfer bound of
7 hclk cycles plus 10 ns holds at all three periods, and the first transfer
after an interrupted access completes within 20 hclk cycles. The access
writes or samples at its fifth cycle and answers at the next edge, so the
answer edge is that of release 2.0.

4 What was not run or not shown
===============================

At LANES_PER_QUAD = 3, in scratch copies of the package, the rx_align
bench and the top bench's channel_room run and room check fail on the old
RTL and pass on the mended one. model_check fails there on both, because
its reference vectors are those of 16 lanes; the earlier bench was not run
at 3 lanes per quad to compare.

In lead_128_64 and lead_128_66 the rules of LANE_AHEAD (Interface
Specification, section 4.2) name the 15 lanes behind (0xFFDF), since the
leading lane's own round lasts 343 edges or more against the limit of 344
at MFL 128. The cases require that value and STATUS bit 0 at 0, not the
leading lane.

The room check bounds the buffer count from above with the beats whose
last word has not reached the gearbox, so it cannot fail a design that
keeps the rule but misses a ready that falls only a few beats early, and
it cannot fire while every channel's ready is low. The fault 3 case
requires the mask before the next report of any quad, hundreds of edges,
since the specification gives no fixed latency. csr-answer-check counts
flops that feed only the data input of ``reg_rdata`` as read data, so a
second flop that decided the load through that data path would not be
caught. The crossing bench runs in zero delay and shows neither reset skew
nor metastability.
