..
   -----------------------------------------------------------------------------
   bench-02-review-and-mutants.rst : review findings and mutants under CI
   -----------------------------------------------------------------------------

=============================================
Run bench-02: review findings and mutants
=============================================

The design review table named a run for every serious finding, but for
findings 1, 2, 10, 11, 14, 18, S1, S3 to S6 and P1 to P3 only in part, or
only on a unit bench of rx_align and a scratch copy of the testbench that
were not in the project. Two of the top's mutants survived without a test
(rx_word_lock.sv:27 and csr.sv:90).

The top testbench already has the sign-off command's twelve runs and
about 40 s of simulation, so its runs were extended rather than multiplied
(497,586 simulated cycles against 481,193 before), and the cases the top
cannot steer went into a unit testbench of rx_align (tb/rx_align, make
rx-align-bench, 17 cases, in CI). Each new check was seen to fail on a bad
input, a copy of rx_align broken for it or the RTL before the fix of its
finding, as the testbench document lists; for example::

   ties_1_2: row of word 260 read 1 edges after its last write (lane 2), expected 2
   errors (rx_lane before the fix of P1): data word 40002050406db754 on channel 5
   without start of packet

The unit bench found one fault in the specification. It allowed 62 words
of lane skew, but at exactly 62 words the earliest lane's count is full in
the edge in which the latest lane's restarts, and the search never ends::

   alignment: STATUS bit 0 not 1 within 3480 edges

The RTL was built for lanes less than 62 words apart, as its own comment
says. The specification now bounds the skew below 62 words, and the case
requires the outcome of a lane outside the bound. The same limit showed in
the sign-off's gate-level runs of reset_fabric, whose skew of 61 words moved
to 62 from some random starts, where the link never aligned (watchdog at
cycle 100,000); it now configures 60 words and requires at least 59.

The mutants of the top were drawn again on the changed RTL (the same draw as
run signoff-04). reset_core now slips lane N-1 on a bad header while it
hunts, and pulses the core reset into writes with hclk at 1.1 core periods;
both survivors fail it::

   lane 11 did not slip on a bad header while it hunted
   ID reads 00000000 after a core reset at 3.40 ns into a write at hclk 1.10 ns

The table below gives the figures before and after. The three survivors
left are argued in the testbench document, section 5, and were not proved
with the equivalence tool.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
Serious findings covered only in part  14               1 (R2, no RTL
or outside the project                                  simulation can
                                                        show its race)
Top mutants caught, all                29 of 30         29 of 30
Top mutants caught, control logic      16 of 20         18 of 20
Top bench cycles, twelve runs          481,193          497,586
CI, one lane after the other           21 min 42 s      not run
CI, two lanes side by side             not run          20 min 14 s
=====================================  ===============  ===============

The CI figure is from .ci/run on a clean clone of commit bb2d838 with an
empty HOME, on this machine while a sign-off trial ran beside it.
