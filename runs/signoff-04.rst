..
   -----------------------------------------------------------------------------
   signoff-04.rst : make signoff on a clean checkout, both levels
   -----------------------------------------------------------------------------

=================================================
Run signoff-04: make signoff on a clean checkout
=================================================

`make signoff SIGNOFF_FLAGS=--record` was run on a clean checkout of commit
bf4b1a3, with six jobs for the sign-off command. It synthesized and laid
out both levels from nothing to GDS, ran the whole sign-off of the quad and
then of the top, both modes at every corner, and then the project's own
checks on the routed netlists. Its layouts are the same as those of the
working build, report for report, so the run repeats at a fixed thread
count.

The quad passed every check::

   SIGNOFF PASS ilkn_quad: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The top passed 28 checks, among them drc, lvs, ir, slack in both modes at
every corner, mutants, gatesim and levels, which reads the quad's run, and
failed one::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: us_fc_xoff[3]
   SIGNOFF FAIL ilkn_top (not signed off): 28 passed; failed: electrical

The port already had no buffer in the placed database, where it drives a
NAND2 directly. The placement's setup repair, which may take buffers out,
most likely removed the buffer that buffer_ports had put there. The item
stands in signoff/pending; the repair must keep the port buffers, and the
top must then be laid out and signed off again. drc took 3,923 s of the
top's run.

The table below gives the main figures of both runs, from the sign-off
command (slacks over both modes and every corner, drop at the workload's
power).

===================  ==============  ==============
Figure               ilkn_quad       ilkn_top
===================  ==============  ==============
Setup slack          +115.7 ps       +64.6 ps
Hold slack           +9.1 ps         +2.0 ps
Synthesized cells    17,914          34,354
Cell area            3,252 um2       6,514 um2
Die                  7,417.5 um2     51,490 um2
Power                27.0 mW         155.5 mW
Drop, VDD and VSS    0.41%, 0.43%    1.17%, 1.29%
===================  ==============  ==============

The project's own checks, run by the same target on the routed netlists,
gave the results below.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Cell list and SLVT cap     Pass: no cell outside the list; SLVT 0.1% of
                           20,979 cells in the quad, 6.7% of 49,082 at the
                           top
Scan shift                 Pass: 3 chains of the quad and 17 of the top (12
                           through the quads), at 200 MHz
Cut chain                  The shift failed on chain 1 of a quad copy cut at
                           its middle flop, as it must
Four-state reset           Pass: no control output of either level unknown
                           after reset
Flat timing                Ran; hold -1.1 ps at FF on one top input, see run
                           flat-01
Clock tree report          Ran; skew 35.2 ps over all 22,592 clock pins at SS
=========================  ==================================================
