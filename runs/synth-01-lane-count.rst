..
   -----------------------------------------------------------------------------
   synth-01-lane-count.rst : first synthesis and the lanes per quad
   -----------------------------------------------------------------------------

==================================================
Run synth-01: first synthesis and lanes per quad
==================================================

Both levels were synthesized at the 1.0 ns core clock with the approved cell
list, first at four lanes per quad (commit 1e1d394, the complete RTL) and then
at three lanes per quad (the same RTL with LANES_PER_QUAD = 3), to choose the
lane count that brings the block nearest the 113,000 cells of the
requirements. The top was synthesized with ilkn_quad as a black box.

The cell counts below are synthesis's own, before scan insertion and layout.

=================  ==============  ============  ===========
LANES_PER_QUAD     ilkn_quad       ilkn_top      Block
=================  ==============  ============  ===========
4                  27,044          35,492        143,668
3                  20,214          34,091        114,947
=================  ==============  ============  ===========

Three lanes per quad gives 114,947 cells, 1.7% over the requirement's
113,000; four gives 27% over. The requirements accept 3 to 5 lanes per quad
after trial synthesis, with throughput in proportion, so LANES_PER_QUAD was
set to 3 (commit 9e093d7). The block now carries 12 lanes and 16 SRAMs
(12 deskew macros and 4 channel-buffer macros) instead of the 20 of the
requirements' estimate. Five lanes per quad was not synthesized, since the
quad alone grows by about 6,800 cells a lane.

The top holds twice the plan's 17,000 cells of its own logic. Most of it is
the transmit framer's word queue and window, the rotator selects, the
channel-buffer sideband flops and the CRC24 trees, estimated at about 24,900
generic cells for the transmit path alone.

Not run: synthesis at five lanes per quad.
