..
   -----------------------------------------------------------------------------
   ilkn16-layout-01.rst : first layouts of the 16-lane quad
   -----------------------------------------------------------------------------

=================================================
Run ilkn16-layout-01: first layouts of the quad
=================================================

The quad of ilkn16 was laid out from its first synthesis (run
ilkn16-synth-01) through every stage to its timing views, several times
from the floorplan on, with the layout stages of release 1.x at 4 and 8
threads (``make build/ilkn16_quad/ilkn16_quad_slow.lib``). A square core at
52% is 98.0 x 98.3 um and the die 99.09 x 99.36 um, aspect 1.003.

Four deskew macros need a column of 118.2 um, so the floorplan script folded
them into a two-by-two cluster in the middle of the east edge, as the plan
had it. Every word between the lane logic and the east pins then crossed the
cluster, and over a macro only M6 runs east and west. The second global
route, the one that detailed routing starts from, ended with edges over
capacity on M6 beside the cluster::

   M6              136568         62557           45.81%             1 /  0 /  4
   Total          1118511        333230           29.79%             1 /  0 /  4

Detailed routing still closed with no violation, but from an overflowed
route. A gap of 10 um between the rows of the cluster and a reserve of 0.10
on M5 and M6 were tried before the cause was clear, and did not clear it.
The macros now stand in one row along the south edge, against the east edge
of the core, in lane order from the west, and the pins of both edges stood
above the row (commit 4d9215a). The lane logic and its east-west wiring then
lie clear of the macros, and the global route had no edge over capacity.
With the west pins squeezed into 68 um, though, the top's lane buffer band
beside quad 3 later failed to route (run ilkn16-route-01), so the west pins
take the whole edge again and only the east pins keep above the row (commit
6efd5e8); the quad still routes without overflow.
Variants with pins on M4 and M6, and with a wider pin channel at the first
macro, also routed without overflow and were not taken, since the row alone
was enough.

With the signal wire estimate measured on the routed 1.x quad (run
ilkn16-wire-01) in place of the kit's, one row of nine M6 edges over the
first macro went over capacity by one track (capacity 6, usage 7). The quad
now keeps its route reserve of 0.25 only on the pin layers M2 and M4, as the
top has done since run route-03, and 0.10 on M3, M5 and M6, and both global
routes end without overflow.

The table below gives the layout's own figures of the build at commit
4d9215a, at SS in func mode for setup and at FF for hold.

=============  =========  =========  =========  ==========  ===========
Stage          WNS (ps)   Hold (ps)  Cells      Util. (%)   Overflow
=============  =========  =========  =========  ==========  ===========
3_place        +45.4      +13.8      26,415     53.6        n/a
4_cts          +39.8      +10.0      27,401     54.9        n/a
5_route        n/a        n/a        27,888     n/a         0, 0
final          +65.1      +17.2      29,117     55.9        n/a
=============  =========  =========  =========  ==========  ===========

Placement before its setup repair had +49.1 ps, on a lane's CRC32 word
register, so no quad path needs an RTL change. The detailed route ended with
no violation. The layout buffers by reason after the final stage, against
release 1.x's quad (run ilkn16-wire-01), are given below.

=====================  ==========  ===========
Reason                 ilkn16      release 1.x
=====================  ==========  ===========
port                   1,199       913
global placement       1,065       740
repair_design          7           0
tie cells              258         193
setup repair           98          30
clock tree             341         254
hold repair            2,378       1,458
ECO slew               0           3
all inserted           5,346       3,591
=====================  ==========  ===========

The quad has a third more ports and lanes than 1.x's, and its buffers grew
in proportion, except hold repair, which grew by 63%.

The route stage's congestion report is written only when an edge is over
capacity, so a report left from an earlier run showed edges that the current
route did not have. The stage now removes it first (commit 4d9215a). The
figures above are from the router's final congestion table.

The placed-design check was brought to the new floorplan (commit a6d4611).
On a copy of the placed quad with lane 0's macro moved 40 um north it
failed, as it must::

   FAIL  macros form a cluster of 4 columns and 2 rows
   FAIL  deskew macros in one row along the south edge
   FAIL  every signal pin above the deskew row (675 below)
