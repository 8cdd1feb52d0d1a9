..
   -----------------------------------------------------------------------------
   ilkn16-route-01.rst : first routes of the 16-lane top
   -----------------------------------------------------------------------------

============================================
Run ilkn16-route-01: first routes of the top
============================================

The top was taken from each placement of run ilkn16-place-01 through clock
tree, route, the ECO stage in both modes and finishing (``make
build/ilkn16_top/final.odb``, 8 threads). The figure that decides whether
detailed routing may start is the second global route of the route stage,
made after its repair, whose overflow the router's final congestion table
gives.

With a strip of 31.0 um the second global route left 15 edges over
capacity, 10 of them on M6, beside and over the channel-buffer columns::

   M6              474307        135768           28.62%             1 /  0 / 10
   M7             1419068        255522           18.01%             0 /  1 /  4
   Total          4210114       1363056           32.38%             1 /  2 / 15

The buses from the hub to the quads north and south of it pass the macro
columns in the 16.6 um west of their pin channels, and over a macro M5 is
taken by its supply straps. The band of logic beside the columns was
widened from release 1.x's 8 um to 20 um (strip 36.4 um), which left one
edge, on M5 beside quad 2 at mid-height (capacity 32, usage 33). M5 has no
pins to reach at the top, so its reserve, with M6 and M7, was lowered from
0.10 to 0.05, and the second global route ended without overflow (commit
b9f6d3a). A placement density of 0.66 instead of 0.72 was also tried: it
lost 50 ps of setup at placement, and its global route overflowed 738 edges
in the lane buffer band beside quad 3, so it was not taken.

The table below gives the layout's own figures after the final stage, at SS
in func mode for setup and FF for hold, with the overflow of the first and
second global routes.

======================  =========  =========  =========  ===========  =====
Build                   WNS (ps)   Hold (ps)  Cells      Overflow     DRC
======================  =========  =========  =========  ===========  =====
strip 31.0              +62.2      +15.3      52,402     17, 15       0
strip 36.4              +38.6      +14.9      56,414     2, 1         0
strip 36.4, M5 0.05     -10.3      +15.7      59,483     1, 0         0
mode nets, west pins    +26.6      +15.2      52,476     0, 0         0
======================  =========  =========  =========  ===========  =====

The first sign-off (run ilkn16-signoff-01) was made on the last build of
the table. Two fixes followed it (commit 6efd5e8). The nets of scan_en and
test_mode, which the functional mode holds constant, are repaired at
placement with the mode pins freed, because the sign-off found test_mode
1.26 ns slow at quad 3. With their new buffer trees the global route failed
in the lane buffer band beside quad 3 (601 edges over capacity, 430 nets to
cross in 456 tracks there), because the quad's west pins stood in the upper
68 um of its edge. With the quad's west pins over the whole edge again, both
global routes ended without overflow, the route stage's setup repair added
188 buffers, and the final stage closed at +26.6 ps of setup and +15.2 ps
of hold, with 52,476 cells (16,490 inserted by the layout).

In the sign-off's build, setup was missed by 10.3 ps on the path from the
user port us_tx_chan[2] to tx_ingress's valid register, through three hold
buffers of the shift mode's ECO pass (hold21939, hold27742, hold32228, 200
ps), which the func mode's setup cannot afford.

The layout buffers after the final stage, against release 1.x's routed top
(run ilkn16-wire-01), are given below.

=====================  ===========  ============
Reason                 release 1.x  ilkn16
=====================  ===========  ============
port                   2,274        2,801
global placement       6,487        8,232
repair_design          661          383
tie cells              325          324
setup repair           15,785       6,021
clock tree             438          524
hold repair            3,175        4,882
ECO slew               2            11
all inserted           29,147       23,178
cells                  63,906       59,483
=====================  ===========  ============

Most of 1.x's slew-named buffers came from setup repair in the route stage,
on global-route parasitics (15,624). The derivative's route stage added
4,969 with the 36.4 um strip and 134 with the 31.0 um one, so the wider
strip costs longer wires that the router's repair then buffers. Hold repair
grew by half, and in the 36.4 um build without the lower reserve it took
6,500 cells.
