..
   -----------------------------------------------------------------------------
   place-04-port-buffers.rst : port buffers kept through every repair
   -----------------------------------------------------------------------------

======================================
Run place-04: port buffers kept
======================================

The top's whole sign-off run signoff-04 failed one item of the electrical
check::

   FAIL  electrical   13 of 14 items passed
         port_buffers: us_fc_xoff[3] reaches a NAND2 with no port buffer

buffer_ports puts a BUFx2 on every port at placement, but the setup repair
of placement, clock tree and route was allowed to take buffers out
(repair_timing -sequence {size buffer unbuffer vt_swap}), and nothing kept
it from taking out a port's own buffer. The same flow rebuilt on the RTL of
commit 00a6b01 kept every buffer, so the loss depends on the repair's path
through the netlist and cannot be shown on demand.

A rule was added to the placed-design check (flow/check_place.tcl): every
signal port that switches must meet exactly one buffer and nothing else. A
port with no load is left out, and so are the clock ports, where the root
buffer of the clock tree stands. On the rebuilt top before the fix it found
two ports at placement that buffer_ports had left out: scan_en, which the
func mode holds at 0 and which was wired to 5,210 pins, and a reset port
wired to 47. The later repairs buffered both, so the final netlist met the
rule.

The fix is in flow/place.tcl. After buffer_ports, every port that still
does not meet one buffer gets one by insert_buffer, and the net between
each port and its buffer is then marked dont_touch, which the database
keeps. No later repair or ECO can take a port's buffer out or put a cell in
front of it, although the buffer may still be resized. The rule is run on a
copy of the placed quad with one port buffer taken out
(tests/cases/drop_port_buffer.tcl), where it must fail::

   FAIL  every switching signal port meets one buffer (1 do not: {ln_rx_data[134]})
   check-place-bad: the check refused the port without a buffer, as it must

The table below gives the ports that do not meet one buffer, by the rule,
before and after the fix.

==============  =================  ============  ============
Level           Database           Before        After
==============  =================  ============  ============
ilkn_top        placed             2             0
ilkn_top        final              0             0
ilkn_quad       placed             0             0
ilkn_quad       final              0             0
==============  =================  ============  ============

The sign-off's own port buffer check of the rebuilt layout is in run
signoff-05.
