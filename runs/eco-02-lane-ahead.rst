..
   -----------------------------------------------------------------------------
   eco-02-lane-ahead.rst : LANE_AHEAD functional ECO on the released top
   -----------------------------------------------------------------------------

============================================
Run eco-02: LANE_AHEAD ECO on the routed top
============================================

The ECO of the ilkn ECO Plan was applied to the routed top of release 1.0
(the build of run release-01, whose DEF is byte-identical to signoff-05's)
by ``make gds-top-eco`` at commit b79da36. The patched RTL was synthesized by
the release's script, scripts/eco_cones.py copied the fan-in cones of the
56 new registers from that netlist, and flow/eco_patch.tcl placed, clocked,
stitched, repaired and routed them with every released cell held. The
release's repair stages (func and shift, SS and FF) then found nothing to
do, and its finishing and view stages wrote the views. The quad was not
touched.

Five trials came before it, each ended at a figure that the stage could not
accept:

* The first joined the new scan enables to the scan_en port net and loaded
  the synchronized core reset at its root. Its extraction read -808 ps on
  the new logic, the release's repair stage then added 1,316 buffers and
  routed 4,052 nets again, and 53 scan enable pins were over the slew limit.
  The enables now come from a neighbour's leaf of the scan_en tree, and a
  new pin on any buffered leaf joins the nearest net of its tree whose
  released paths keep 100 ps.
* With the new logic repaired while released cells were held, the reset
  path into quad 3 (+18.9 ps released) fell to -141 ps, because the new
  loads were on the reset tree's root. The slack rule of the leaf join
  cured it.
* The sign-off's frozen check failed on a released buffer that the
  release's repair stage had upsized and moved (load_slew23185), and its
  parasitics check on 159 nets, because the new registers had unescaped
  bus indices in their names. The new logic is now repaired in three rounds
  inside the stage, so the release's stages find nothing, and the names are
  escaped as the released ones are.
* Flat timing read -3.0 ps on the framer's path into quad 3
  (row_word[214] to tq_tx_word[86]): the router took up released wires
  near the new ones, and one net of that path grew from 5.1 to 7.8 fF.
  Nine released cells on such paths are now swapped to the SLVT flavour of
  the same cell, which keeps every cell and wire in place.
* The review and the tests showed that the round marks never change a bit,
  since a lane that fills in a round is still full when it closes. The
  patch no longer has them (12 flip-flops fewer).

The table below gives the ECO's changes against the plan (ilkn ECO Plan,
section 3) and the goals of signoff/ilkn_top_eco.toml.

=====================  ========  ======  ======  ==========================================
Figure                 Plan      Goal    eco-02  Comment
=====================  ========  ======  ======  ==========================================
new flip-flops         56                56      round 13, cycle count and limit 30,
                                                 LANE_AHEAD 12, read hit flag 1
cells added            720       800     688     cones 393 gates, read joins 24, clock
                                                 copies 4, repair 211
cells moved            0         0       0
cells removed          0         0       0
cells resized          0                 9       released cells swapped to SLVT, in place
nets routed again      4,000     4,500   3,570   718 new, 2,852 released (3,570 of 69,440)
scan chain length                        +56     one core chain, between
                                                 u_csr.counter_value[10] and
                                                 u_rx_path.u_align.lane_locked[7]
=====================  ========  ======  ======  ==========================================

The layout's own figures on the extracted databases, and flat timing of the
block with the quads (scripts/flat_timing.tcl), are given in the table
below. The release's figures are those of its build (runs signoff-05 and
flat-02).

==========================  ===========  ===========
Figure                      Release 1.0  eco-02
==========================  ===========  ===========
top setup, SS, func         +5.2 ps      +5.4 ps
top hold, FF                +15.1 ps     +15.1 ps
flat setup, SS, func        +5.7 ps      +5.4 ps
flat setup, quad to top     +5.7 ps      +11.9 ps
flat setup, top to quad     +9.1 ps      +5.4 ps
flat hold, FF               +15.1 ps     +15.1 ps
top instances               63,579       64,267
top SLVT share              12.6%        12.6%
==========================  ===========  ===========

The new cells lie in the hub between 208 and 320 um from the south edge,
beside rx_align's registers (picture ``eco-02-new-cells.png``, which draws
the new cells alone on the die's outline). The layout of the ECO's top is
``eco-02-ilkn_top.png``.

Not checked by this run: the ECO's sign-off (run signoff-06) and the
project's own checks on its netlist (make signoff-scripts-eco).
