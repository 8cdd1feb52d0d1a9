..
   -----------------------------------------------------------------------------
   bench-01-crossing.rst : register crossing held still for any clock ratio
   -----------------------------------------------------------------------------

=======================================
Run bench-01: register crossing
=======================================

The top's sign-off configuration qualifies the register crossing on the rule
that the address, write flag and write data stand still while the
synchronized request or acknowledge loads them. The AHB slave of the frozen
RTL (commit fdcf7b1) broke that rule: a transfer started after an hresetn
that cut a raised request reloaded the holding registers while that request
was still up. The core copies them within three core cycles of the
request, so the fault could not be seen while hclk runs at a quarter of
core_clk, and no check stated the rule.

The unit testbench of the crossing (tb/crossing, make crossing-bench)
drives the real ahb_slave and csr and asserts the rule at every hclk edge,
at hclk periods of 4.0, 1.1 and 9.3 ns against a 1.0 ns core_clk. On the
frozen slave it failed at every period::

   Assertion failed in crossing_tb.holding_while_busy: CROSSING holding
   registers changed at the hclk edge of 12163.370 ns while reg_req or
   reg_ack was high (hclk 4.00 ns)

At 1.1 ns it failed at 2140.320 ns with no reset at all, in back-to-back
transfers whose new start reloaded the registers while the previous
acknowledge was still high, and the outcome checks saw an interrupted
LANE_MASK write lost. The top testbench's fabric_races run now sweeps its
hresetn cases at the same three periods, and on the frozen slave it failed
at 1.1 ns only::

   hresetn 3.35 ns into a write of 1 to CAL_LEN at hclk 1.10 ns: CAL_LEN
   reads 3, the write was lost although its request had risen

The fix (commit 00a6b01, with the review as its reason) takes the address
at the start into registers of its own and loads the crossing registers
only in CAPTURE while the request and the synchronized acknowledge are both
low. A transfer after an interrupted one waits there until that handshake
has ended, and a transfer takes as many hclk edges as before. The table
below gives the checks before and after.

=====================================  ==============  ==============
Check                                  Frozen slave    Fixed slave
=====================================  ==============  ==============
crossing-bench, hclk 4.0 ns            fail            pass
crossing-bench, hclk 1.1 ns            fail            pass
crossing-bench, hclk 9.3 ns            fail            pass
fabric_races, hclk 4.0 and 9.3 ns      pass            pass
fabric_races, hclk 1.1 ns              fail            pass
=====================================  ==============  ==============

The unit bench has no delays and holds scan_en at 0. The race between an
asynchronous hresetn and the flops of one hclk edge (review case R2) cannot
occur in it, as in any RTL simulation.
