..
   -----------------------------------------------------------------------------
   bench-08-rx-valid-reset.rst : test of a lost reset of us_rx_valid
   -----------------------------------------------------------------------------

=============================================
Run bench-08: lost reset of us_rx_valid
=============================================

With the reset of ``us_rx_valid`` removed from rx_deframer (line 316,
``us_rx_valid <= '0;`` replaced by an empty statement), every CI check of
commit efae801 passed. The RTL was not changed for it. The fault is visible
at the ports of ilkn16_top: while the core is in reset, ``us_rx_valid``
holds the value that it had at the edge before the reset, where the ilkn
Interface Specification, section 1, gives it the reset value 0 from the
first core_clk edge after core_rst_n asserts.

1 Cause
=======

The reset_core run already checks every ``us_rx`` field for 0 from the
second core_clk edge after core_rst_n falls. Its mid-traffic reset fell in
the first cycle in which a beat was offered with ``us_tx_ready`` high. At
that moment no receive word was at the user port, so ``us_rx_valid`` was 0
before the reset and the faulty register held 0 through it. The check
could not fail.

2 Fix
=====

Commit 7768a40 makes the reset wait, for up to 16 cycles, for a cycle in
which a beat is offered with its ready high and ``us_rx_valid`` is not 0.
The run fails if no such cycle comes ("no receive word at the user port
when core_rst_n was to assert"). The read in flight and the lost beat's
checks are as before.

3 Results
=========

The top bench was built with the simulator (Verilator 5.046, without C++
optimization) on two scratch copies of commit 7768a40, one with line 316
changed as above, and reset_core was run on each at 1.0 ns. The results
are given in the table below.

=========================  ======================================================
RTL                        reset_core
=========================  ======================================================
as committed               BENCH PASS, 39,645 cycles
line 316 without reset     BENCH FAIL after 60 errors, the first at cycle 17,743
=========================  ======================================================

The first lines of the failing run::

   ERROR cycle 17743: not at reset value at edge 2 after core_rst_n fell: us_rx_valid
   ERROR cycle 17744: not at reset value at edge 3 after core_rst_n fell: us_rx_valid
   BENCH FAIL reset_core: stopped after 60 errors

The other receive outputs (``us_rx_sop``, ``us_rx_eop``, ``us_rx_err``) are
checked at the same edges, but the reset falls with each of them high only
when a packet's delimiter is at the port in that cycle, which the run does
not require. Three more scratch copies each had one of their resets removed
(lines 317 to 319), and reset_core passed on all three. The other runs were
not tried on them, and no test was added for them.

=========================  ======================================================
RTL                        reset_core
=========================  ======================================================
line 317 without reset     BENCH PASS (``us_rx_sop``)
line 318 without reset     BENCH PASS (``us_rx_eop``)
line 319 without reset     BENCH PASS (``us_rx_err``)
=========================  ======================================================

The CI run of commit 7768a40 is given in run ilkn16-ci-05. The layout and
the sign-off figures of run ilkn16-signoff-04 are unchanged, because no RTL
or flow file changed; the sign-off was not run again.
