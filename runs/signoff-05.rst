..
   -----------------------------------------------------------------------------
   signoff-05.rst : both levels signed off from a clean checkout
   -----------------------------------------------------------------------------

=================================================
Run signoff-05: make signoff on a clean checkout
=================================================

`make signoff SIGNOFF_FLAGS=--record` was run on a clean checkout of commit
dd5755f, with six jobs for the sign-off command. It synthesized and laid
out both levels from nothing to GDS and ran the whole sign-off of the quad,
which passed::

   SIGNOFF PASS ilkn_quad: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The top's whole run then failed one check::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 7 pins over; worst max_length32884/A 0.3583 ns
         (at most 0.32), u_quad2/test_mode 0.3567 ns (at most 0.3192)

The pins lay on the nets of test_mode and scan_en, which each mode holds
constant, so the layout's timer gave them no slew, and on one port net.
The ECO stage now checks slews with the mode pins freed, buffers the top's
nets from 304 ps, 95% of the limit, because the sign-off read one pin 1.4 ps
over where the layout's timer read it under, and returns every port buffer
that the repairs moved more than 100 um from its pin (commits f7a050c and
ef2b651). The first fix alone left scan_in[11]'s port net at 0.3214 ns, with
its buffer 162 um from the pin.

In the same checkout, updated to commit ef2b651, the quad was laid out
again and its DEF came out identical to the one its run had judged (MD5
3fe6539844d02e972439ce2407654150), as did its timing views, because its
ECO returns no buffer and has no slew limit of its own. Its GDS was kept
rather than streamed again with a new date, so that the top's levels check
reads the GDS of the quad's run. The top was then laid out and its whole
sign-off run with eight jobs, followed by the project's own checks and the
hand-off (`make signoff-scripts handoff`).

The top then passed every check::

   SIGNOFF PASS ilkn_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

drc took 3,436 s of the top's run and mutants 3,503 s in all. Its levels
check read the quad's run on the same GDS and RTL, and its goals check
passed the outline goals of the lock (die 51,490 um2 against at most
51,750, aspect 2.871 within 2.85 to 3.15) and the bench's latency and
payload goals.

The table below gives the main figures of both runs, from the sign-off
command (slacks over both modes and every corner, drop at the workload's
power).

===================  ==============  ==============
Figure               ilkn_quad       ilkn_top
===================  ==============  ==============
Setup slack          +123.6 ps       +11.2 ps
Hold slack           +17.8 ps        +14.4 ps
Synthesized cells    17,914          34,764
Cell area            3,263 um2       7,470 um2
Die                  7,417.5 um2     51,490 um2
Aspect               1.077           2.871
Power                27.1 mW         156.9 mW
Drop, VDD and VSS    0.41%, 0.43%    1.58%, 1.78%
===================  ==============  ==============

The worst paths of each level are these::

   quad setup, SS, func   g_lane[1].u_counters.g_counter[0].count[0] -> count[31]              +123.6
   quad hold,  FF, func   g_lane[2].u_tx.stage_byte_ones[28] -> g_lane[2].u_tx.diag_byte_ones[27]   +17.8
   top setup,  SS, func   u_tx_path.u_framer.row_word[207] -> u_quad3                          +11.2
   top hold,   FF, func   u_tx_path.u_chan_buf.g_side[5].side[107] -> g_side[6].side[124]        +14.4

The project's own checks, run by `make signoff-scripts` on the routed
netlists, gave the results below.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Cell list and SLVT cap     Pass: no cell outside the list; SLVT 0.2% of
                           21,469 cells in the quad, 12.5% of 63,906 at the
                           top
Scan shift                 Pass: 3 chains of the quad and 17 of the top (12
                           through the quads), at 200 MHz
Cut chain                  The shift failed on chain 1 of a quad copy cut at
                           its middle flop, as it must
Four-state reset           Pass: no control output of either level unknown
                           after reset
Flat timing                Pass: setup +5.7 ps at SS, hold +15.1 ps at FF,
                           both modes (run flat-02)
Clock tree report          Ran; skew 31.9 ps over all 22,592 clock pins at SS
=========================  ==================================================

The hand-off of both levels was then built by `make handoff`, which checks
every handed-over netlist against the approved list. The release runs
(`signoff run --release`), which cannot be combined with `--record`, were
not made.


