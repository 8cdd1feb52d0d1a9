..
   -----------------------------------------------------------------------------
   ilkn16-signoff-04.rst : layout and sign-off of the mended RTL
   -----------------------------------------------------------------------------

=======================================================
Run ilkn16-signoff-04: layout and sign-off of the mends
=======================================================

The six RTL mends of run bench-07 change the top alone: tx_ingress,
rx_align, ahb_slave, csr and the hresetn connection of ilkn16_top. They went
into one new layout of both levels with the flow of release 2.0, not into an
ECO of the released database, because the flow rebuilds every stage from
the RTL in minutes and the quad's RTL did not change. The quad's final DEF
came out byte-identical to release 2.0's.

1 Trial Sign-off and Fixes
==========================

The first layout of the mended RTL (commit 8dc74a9, the flow of release
2.0) was signed off in the working tree with every layout check (``--only``,
outside the bench, coverage and mutants). Setup was +66.1 ps and hold +18.6
ps, DRC and IR drop passed, and two checks failed::

   FAIL  crossings    5 of 6 items passed
         fail reset/core_rst_n: hresetn to u_ahb_slave.held[0]: stage 1 of 2 (u_ahb_slave.held[0]) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst rebuffer12730/A 0.5766 ns (at most 0.32), rebuffer713/A 0.3413 ns (at most 0.32)

The crossing check admits a flop on a raw reset only as the first stage of
a synchronizer, and the AHB slave's two start flops are now cleared by
hresetn itself. They stand as a crossing of their own (``scheme =
"other"``) with the reason: hresetn is released on an hclk edge, and the
SDC bounds its wire to them to one hclk period, as to reset_sync. The
check then passed, with that entry printed as not verified.

The four slew misses were scan inputs to the quads. The RTL change moved
the top's placement, and the ECO's func pass returned 12 port buffers that
repair had moved towards their loads back beside their south-edge pins, as
BUFx4. Four of them then drove up to 221 um of wire alone (scan_in[10] to
quad 2's scan_in[2]), and the shift pass's slew repair put its buffer
beside the driver, which did not help. Commit 2d04d4b puts a BUFx4 every
100 um (``wire_buffer_spacing``) on the line from such a returned buffer to
its loads, and on any net over the slew limit whose load lies beyond that
distance. The func pass added 16 such repeaters, the shift pass found no
net over the limit, and the final report listed no slew, capacitance or
fanout miss. The quad has neither kind of net, so its layout did not
change. The second trial, the layout of commit 2d04d4b with the crossing
entry later committed in 633c95c, passed every layout check with setup
+66.2 ps and hold +18.6 ps (the goals check lacked only the bench's
figures). Its top DEF is that of the run below.

2 The Run
=========

``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a fresh
clone of commit 633c95c beside the locked limits, with an empty build
folder and an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set. It
built both levels from RTL to GDS, signed off the quad and then the top,
ran the project's own checks and built the hand-off, in 31 min 46 s. It
renewed ``runs/signoff.csv`` for both levels. The verdict lines::

   SIGNOFF PASS ilkn16_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ilkn16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because ``--record`` renewed the file.
The lock check passed at both levels, and the goals check held each die
area within its locked limit. The final DEFs::

   9a7ff530a62c587e226fe46e01ae8a73  ilkn16_quad/final.def   (release 2.0's)
   d0497d6bec12d5fe7b87956c30df2f19  ilkn16_top/final.def

The same DEF of the top came out of the working tree's build of the same
sources.

3 Figures
=========

The sign-off's figures are given in the table below against those of
release 2.0 (run release-03). The quad's are equal, since its layout is.

==========================================  =====================  =====================
Figure                                      ilkn16-signoff-04      Release 2.0
==========================================  =====================  =====================
Quad setup, hold (SS, FF)                   +126.9 ps, +17.2 ps    +126.9 ps, +17.2 ps
Top setup, hold (SS, FF)                    +66.2 ps, +18.6 ps     +64.3 ps, +17.1 ps
Top hold at SS                              +44.5 ps               +44.1 ps
Flat setup at SS, hold at FF                +67.8 ps, +17.3 ps     +49.0 ps, +17.3 ps
Flat across quad edges, setup (q-t, t-q)    +121.3, +118.0 ps      +132.5, +113.2 ps
Flat across quad edges, hold (q-t, t-q)     +52.2, +30.1 ps        +38.7, +36.5 ps
Top IR drop, VDD and VSS (limit 2%)         1.73%, 1.42%           1.73%, 1.42%
SLVT share, quad and top (cap 28%)          2.6%, 9.1%             2.6%, 9.3%
Synthesized cells, top and block            36,154, 131,522        36,556, 131,924
Placed cells, top                           51,618                 53,784
Top cell area without the quads             7,000 um2              7,191 um2
Power at TT on the workload, top            193.6 mW               193.9 mW
Coverage, top (lines, branches)             99.85%, 99.54%         99.84%, 99.53%
Mutants, top (all, control)                 28 of 30, 19 of 20     29 of 30, 19 of 20
Scan shift                                  21 chains, 3,294       21 chains, 3,292
                                            cycles                 cycles
Top global route, edges over capacity       2, then 1              2, then 1
==========================================  =====================  =====================

The bench figures are those of release 2.0: 16 lanes, 184,875 Mb/s of
payload (11,555 Mb/s per lane), transmit latency 12, receive latency 14,
spread 0. The dies are unchanged (quad 99.09 x 99.36 um, top 145.64 x
424.44 um). DRC ran on 36 of the quad's 100 windows and 129 of the top's
645, with no violation in a rule that stock blocks keep. The top's layout
own figures were +45.3 ps setup and +21.4 ps hold after placement, and
+72.4 ps and +18.9 ps after the final stage, with 47,705 um2 of placed
cells and macros. Across the quads' edges the flat hold from the top to a
quad fell from +36.5 to +30.1 ps, still far above the whole design's worst.

4 Survivor and Project Checks
=============================

The top's mutation check drew ``ahb_slave.sv:101``, the mend's ``flush``
held at 0, which survived. The two survivors of release 2.0, the read
enable of the first channel buffer macro (all) and ``tx_cadence.sv:167``
(control), survived as before and stay proved by run bench-06. With
``flush`` at 0 the slave never clears the request toggle or the write flag.
In two-state simulation from any start the core copies the request into
``reg_ack`` while in reset, so no access differs, and only the first
transfer after both resets can complete sooner, which no bound of the
specification decides. From power-up the toggle then stays unknown. ``make
mutant-xcheck`` synthesizes the top with the mutant and runs the netlist
reset check with the routed quad, which fails on it and passes on the
unmutated synthesized top::

   XCHECK FAIL  us_tx_ready unknown from 11038.5 ns
   mutant-xcheck ahb_slave_101: PASS, the reset check fails on the mutant

The target took 12 s in the working tree, on the routed quad of this
layout.

A four-state simulation of the mutated RTL passed the same check, because
the RTL's conditions take an unknown as false.

The project's own checks passed on the routed netlists::

   check-cells-final            PASS     1s    SLVT quad 2.6%, top 9.1% (cap 28%)
   check-scan-bad               PASS     4s
   scan-shift-final             PASS    13s    21 chains, 3294 shift cycles
   xcheck-final                 PASS     3s
   flat-timing                  PASS    23s
   clock-report                 PASS    15s

``make handoff`` built ``build/handoff_ilkn16``. Every hand-off SDC read
back with the project's times, and OpenSTA found every endpoint clocked in
each level's func and shift SDC. Its BUILD note names commit 633c95c with
a changed working tree, which was ``runs/signoff.csv`` as renewed by the
run.

5 Not Checked
=============

The DRC deck ran on a drawn share of the windows. The kit has no LVS deck,
so LVS traced metal and vias to the cells' pins and extracted no device.
The memories are black boxes in DRC and LVS, and their timing, power and IR
drop rest on typical-only views and assumed power. The crossing entry of
the start flops is taken on its reason, and the crossing check does not
judge reset-domain crossings or data stability, which the crossing bench
covers in zero delay. The run was not made with the release bars.
