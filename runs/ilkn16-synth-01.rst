..
   -----------------------------------------------------------------------------
   ilkn16-synth-01.rst : first synthesis of the 16-lane derivative
   -----------------------------------------------------------------------------

==============================================
Run ilkn16-synth-01: first synthesis, 16 lanes
==============================================

Both levels of ilkn16 were synthesized with the approved cell list at the
1.0 ns core clock, the quad at commit 5f5f585 (LANES_PER_QUAD = 4, with
release 1.1's LANE_AHEAD merged) and the top at commit 4d9215a against the
timing view of that quad's first routed layout (``make synth-quad
synth-top``). The RTL is release 1.1's at four lanes per quad; the register
crossing's fix of review finding E8 is not in it. The counts below are
synthesis's own standard cells, before scan insertion and layout, without
the macros and blocks that its own totals include (23,846 and 36,318).

=============  =========  ==========  ===========  ==========================
Level          Cells      Registers   Estimate     Cell area
=============  =========  ==========  ===========  ==========================
ilkn16_quad    23,842     5,417       23,900       4,072 um2, macros 936 um2
ilkn16_top     36,310     6,604       35,500       5,683 um2, macros 1,124 um2
Block          131,678                131,000      20 macros
=============  =========  ==========  ===========  ==========================

The block is 4 x 23,842 + 36,310 cells, 0.5% over the corrected estimate and
16.5% over the 113,000 of the requirements, whose structure plans these four
lanes per quad. Release 1.x's quad had 17,914 cells and its top 34,764
(run release-01, and again in run rebuild-01), so a lane costs 5,928 quad
cells and the top grows by 1,546 cells, mostly in the rotator slices and
the lane registers of csr.

Synthesis's estimate of the layout meets the clock with 0 ps to spare in the
quad and 4 ps at the top. Its worst path by ideal clocks and fan-out wires is
-108.6 ps in the quad (tq_rst_n to a word lock counter) and -358.6 ps at the
top (the framer's read slot into its stage A word), both before any repair;
the top's first was -429.6 ps against the quad's first view. Placement
judges these paths (run ilkn16-place-01).

Not run: a synthesis with the E8 fix, which follows at the RTL freeze.
