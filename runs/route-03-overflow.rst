..
   -----------------------------------------------------------------------------
   route-03-overflow.rst : global-route overflow over the channel buffer
   -----------------------------------------------------------------------------

=================================================
Run route-03: overflow over the channel buffer
=================================================

In run signoff-04 the top's global route ended with 131 gcell edges over
their adjusted capacity, against none in run route-02. Detailed routing
still closed, because every such edge had free tracks, but it started from
an overflowed route. The same flow on the RTL of commit 00a6b01 gave 148
edges (variant A below), and the congestion report placed them in one
column::

   violation type: Horizontal congestion
     comment: capacity:4 usage:6 congestion:2
     bbox = (106.0200, 167.0100) - (106.5900, 167.5800) on Layer -

   Layer   Resource   Demand   Usage   Total
   M6       383767     88621   23.1%     139   (of 162 in all)

Of the 148 edges, 127 lie between x 105 and 110 um and y 160 and 230 um,
which is the west side of the first column of channel-buffer macros, and
139 are on M6. Every macro has its pins on its west edge under M1 to M4
blockage, so the nets of the second column's pins (about 420) and of the
user bus pins that face the cluster cross the first column on M6, the only
horizontal signal layer above the macros. The grid takes part of M6 there.
Each M8 strap that crosses an M5 strap of its own net gets a via stack, and
the stack's M6 pad is as tall as the M8 strap (0.544 um). The macros' own M5
straps stand 1.08 um apart, so along every M8 strap no M6 track passes over
the macros, and at the 5.4 um pitch of signoff-04 that is a fifth of M6.
Route-02 had 1.6 um M8 straps at 21.6 um, which blocked 15%.

The changes since route-02 were tried one at a time from the same netlist,
each as a floorplan, placement and clock tree with a global route after,
with 4 threads. The lane buffer band could not be taken out, because the
lane port buffers then have no rows (variant D).

=======  ===================================================  ============
Variant  Change from the flow of signoff-04                   Edges over
                                                              capacity
=======  ===================================================  ============
A        none                                                 148
B        M8 and M9 straps of route-02 (1.6 um at 21.6 um;     111
         their via pads fail the deck's width rules)
C        channel-buffer macro grid of route-02 (halo 2 um,    130
         straps at 2.16 um)
D        no lane buffer band                                  100,700
G        M8 and M9 straps of 0.544 um at 10.8 um              114
F        no adjustment on M6 over the macros                  277
K        the four macros in one column                        88
M        adjustment 0.15 on M5 to M7                          17
N        adjustment 0.10 on M6                                28
P        adjustment 0.10 on M5 to M7                          10
Q        P and G together                                     0
=======  ===================================================  ============

No single change since route-02 brings the count back to zero, so route-02's
figure is not explained by one of them alone. The denser upper grid accounts
for about a quarter (A against B and G), and the rest comes from the M6
demand over the first column of macros, which the soft blockages of the
lane buffer band and the channels put more hub logic next to. Variant F
shows that taking the reserve off M6 over the macros alone draws more nets
there and makes it worse.

Variant Q was taken into the flow together with the bound on scan_en in
the layout's timing, which changed the placement. On that placement the
global route left 10 edges over capacity, 8 of them on M3 in the hub (x 90
to 100 um), each over by one or two tracks. The second set of variants
starts from that placement (variant Q as taken, global route only, except T
and U, which are placed again).

=======  ===================================================  ============
Variant  Change from variant Q                                Edges over
                                                              capacity
=======  ===================================================  ============
Q        none                                                 10
R        100 rounds of congestion repair in place of the      10
         early end
S        adjustment 0.20 on M2 to M4                          4
T        placement density 0.66 in place of 0.72              5
U        S and T together                                     2
Y        adjustment 0.15 on M3                                1
Z        adjustment 0.15 on M2 to M4                          2
Y3       adjustment 0.12 on M3                                0
Y4       adjustment 0.10 on M3                                0
=======  ===================================================  ============

The flow now takes variants Q and Y4. M8 and M9 carry 0.544 um straps at
10.8 um, which halves the via stacks and their M6 pads. The global route
keeps a reserve of 0.25 only on the layers whose pins the detailed router
must reach, M2 for the cells' M1 pins and M4 for the macros' pins, and 0.10
on M3 and on M5 to M7. The quad, whose global route had no overflow, keeps
0.25 on every layer. A lower placement density spread the hub, lengthened
its paths (setup at the global route 35 ps worse) and still left edges over
capacity, so it was not taken.

The drop that the sparser M8 and M9 give is measured by the next whole
sign-off run (run signoff-05).
