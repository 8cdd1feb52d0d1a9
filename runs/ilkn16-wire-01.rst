..
   -----------------------------------------------------------------------------
   ilkn16-wire-01.rst : release 1.x's routed layouts measured for ilkn16
   -----------------------------------------------------------------------------

====================================================================
Run ilkn16-wire-01: release 1.x's routed layouts measured for ilkn16
====================================================================

Release 1.1 was rebuilt from its commit 21599d5 by that commit's own
Makefile and layout stages, and the stage databases of its top (ilkn_top)
and quad (ilkn_quad) were measured by the scripts of commit c37c51a. TREE
stands for build/release-1.1/tree/build and LAYOUT for the router named in
tools/layout.mk::

   WIRE_DB=$TREE/ilkn_top/final.odb $LAYOUT -threads 4 -no_splash -exit scripts/wire_estimate.tcl
   BUFFER_DBS="$TREE/ilkn_top/1_floorplan.odb ... $TREE/ilkn_top/final.odb" \
     $LAYOUT -threads 4 -no_splash -exit scripts/layout_buffers.tcl

The signal wire estimate is the length-weighted resistance and capacitance
per unit of the layers under the long nets, with the per-layer values of
the kit's setRC.tcl. At the top the routed signal nets per 5 um band fall
from 40,712 below 5 um to 2,296 at 25 to 30 um and rise again to 2,570 at
30 to 35 um, the repeater segments of the transport routes, and from 25 um
on over 60% of their length lies on M5 to M7. Long nets are therefore those
over 25 um, and the result moves little with that choice (top 21.8 ohm/um
over 20 um, 20.8 over 30 um). The table below gives the layer shares of the
long nets in the final databases and the estimate from them. No long net
uses M1, and the 5_route databases agree within 0.2%.

==========  ======  =====  =====  =====  =====  =====  =====  ==========  =========
Level       Nets    M2 %   M3 %   M4 %   M5 %   M6 %   M7 %   R ohm/um    C fF/um
==========  ======  =====  =====  =====  =====  =====  =====  ==========  =========
ilkn_top    8,231   3.7    19.7   8.8    30.3   8.8    28.8   21.1        0.1635
ilkn_quad   1,087   10.1   15.2   29.8   19.3   25.5   0      23.0        0.1767
kit         n/a     n/a    n/a    n/a    n/a    n/a    n/a    32.3        0.1733
==========  ======  =====  =====  =====  =====  =====  =====  ==========  =========

The estimate is 0.65 of the kit's resistance at the top and 0.71 in the
quad, with the capacitance within 6%, and counts no vias. The derivative's
narrower strip is measured again once it is routed.

An inserted cell takes its reason from its name and the stage where it first
appears, because setup repair names its buffers rebuffer, load_slew or
max_length, as global placement and repair_design do. The counts agree with
the stage logs, but for 106 of the 267 setup buffers of the top's clock tree
stage, which that repair took out again. Of the top's 16,213 cells named
load_slew, 15,588 come from setup repair in the route stage, on the global
route's parasitics, and repair_design at placement added 1,035 cells at the
top against the specification's slew, capacitance and fanout limits. The
table below gives the cells of each reason after each stage (Place is
timing-driven global placement, which keeps the buffers of its own
repair_design passes, Design is repair_design and Tie its tie cells). None
are inserted before placement (34,764 cells at the top, 17,914 in the quad).

=========  ===========  =====  ======  ======  ===  ======  =====  =====  ===  =====  ======
Level      Stage        Port   Place   Design  Tie  Setup   Clock  Hold   ECO  Other  Cells
=========  ===========  =====  ======  ======  ===  ======  =====  =====  ===  =====  ======
ilkn_top   3_place      2,274  10,783  1,050   325  0       0      0      0    0      49,191
ilkn_top   4_cts        2,274  6,487   661     325  161     438    687    0    0      45,792
ilkn_top   5_route      2,274  6,487   661     325  15,785  438    1,663  0    0      62,392
ilkn_top   6_eco_func   2,274  6,487   661     325  15,785  438    3,105  2    0      63,836
ilkn_top   6_eco_shift  2,274  6,487   661     325  15,785  438    3,175  2    0      63,906
ilkn_top   final        2,274  6,487   661     325  15,785  438    3,175  2    0      63,906
ilkn_quad  3_place      913    740     0       193  29      0      0      0    0      19,753
ilkn_quad  4_cts        913    740     0       193  30      254    356    0    0      20,364
ilkn_quad  5_route      913    740     0       193  30      254    522    0    0      20,530
ilkn_quad  6_eco_func   913    740     0       193  30      254    1,046  3    0      21,057
ilkn_quad  6_eco_shift  913    740     0       193  30      254    1,458  3    0      21,469
ilkn_quad  final        913    740     0       193  30      254    1,458  3    0      21,469
=========  ===========  =====  ======  ======  ===  ======  =====  =====  ===  =====  ======

The top's clock tree stage took out 4,685 cells of placement. The top's
setup repair at placement named 15 buffers as repair_design does, so they
are counted under Design. On a copy of the quad's 4_cts database with six
cells renamed and two buffers made by an odb script, the table and the
stage report both gave them as other::

   other in 4_cts: 6 mystery_cellN
   other in 4_cts: 2 spare_bufferN

No layout stage was run, so the new estimate is untried and its effect on
the buffer counts is open. It prices the wires of placement and of the
clock tree stage, not the global routes on which the route stage repairs.
