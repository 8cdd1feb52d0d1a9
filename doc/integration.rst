..
   -----------------------------------------------------------------------------
   integration.rst : chip integration notes for ilkn
   -----------------------------------------------------------------------------

======================
ilkn Integration Notes
======================

1 Design
========

ilkn is delivered as one hard block, ilkn_top, which holds four placed
copies of the hardened partition ilkn_quad. The chip instantiates ilkn_top
only. Its die is 133.92 x 384.48 um and the quad's 83.00 x 89.37 um (run
signoff-05). The four quads are stacked on the west edge behind a band of
lane port buffers, and the top's own logic and the four channel-buffer
memories lie in a strip east of them. The block uses every metal layer from
M1 to M9, so no chip signal can be routed over it.

2 Hand-off Views
================

2.1 Contents
------------

``make handoff`` builds the views of both levels in ``build/handoff`` from
the routed build that ``make signoff`` lays out and signs off. The files of
each level are given in the table below, with LEVEL for ilkn_quad or
ilkn_top.

=============================  ======================================================
File                           Content
=============================  ======================================================
LEVEL.gds                      layout, streamed from the final DEF with the kit's
                               cells and, for the top, the quad's GDS
LEVEL.lef                      abstract with pins, obstructions on every layer used
                               and the supply pins
LEVEL_slow.lib, _typical.lib,  timing view at SS, TT and FF
_fast.lib
LEVEL.v                        routed netlist with scan chains, clock trees, repair
                               buffers, taps and fillers
LEVEL.spef                     parasitics of the routed layout (section 2.2)
LEVEL.MODE.CORNER.sdc          constraints of the func and shift modes at slow,
                               typical and fast (section 2.3)
cell_list.tcl, approved.txt    the script that cuts the approved cell list from the
                               kit, and the list it cuts
=============================  ======================================================

The top's folder also holds, in ``ilkn_quad/``, the quad's LEF, Liberty at
the three corners, GDS and netlist as the top's sign-off read them. The
hand-off carries this document as ``README.rst``, the ilkn Specification and
the ilkn Interface Specification in ``doc/``, a ``BUILD`` note with the
commit it was built from, and ``SHA256SUMS``.

``make handoff`` checks every netlist in the hand-off against the approved
list, with the SLVT share of each at most 28%, and fails and removes the
level's folder when one does not pass.

2.2 Provenance
--------------

Every view below comes from the layout of run signoff-05, made by
``make signoff`` on a clean checkout of commit dd5755f, in which the top
was laid out and signed off again at commit ef2b651. Release 1.0 (run
release-01) laid out commit 1a2eec2 from a clean checkout with the same DEF
and netlists at both levels, signed it off with the release bars and built
the released hand-off from it. The column Estimate
names what a view rests on other than the layout and the kit.

==================  ===========  ==========================  ==================================
View                Corner       Built from                  Estimate
==================  ===========  ==========================  ==================================
GDS, both levels    none         final DEF of each level     the 16 memories are empty cells
                                                             (section 8)
LEF, both levels    none         routed database             none
Liberty, both       SS, TT, FF   routed database and SPEF,   arcs through the memories use
levels                           one session each corner     their typical-only Liberty with a
                                                             10% derate
Netlist, both       none         routed database             none
levels
SPEF, both levels   all          one extraction with the     one set of rules serves every
                                 kit's rules                 corner
SDC, both levels    SS, TT, FF   the level's SDC of each     as the Liberty, for the arcs
                                 mode on the routed          through the memories
                                 database and SPEF
Quad views at the   SS, TT, FF   as the quad's own views     as the quad's own views
top
IR drop figures     none         signoff-05                  2 mW per deskew memory and 3 mW
                                                             per channel-buffer memory, assumed
DRC and LVS         none         signoff-05                  the memories are black boxes
==================  ===========  ==========================  ==================================

The kit has one set of extraction rules (``rcx_patterns.rules``), so every
corner uses one SPEF with its own Liberty. The flow extracts each level
after routing for each pass of the ECO stage and once more for the final
views, whose SPEF is handed over.

2.3 Constraints
---------------

The project's SDC counts every port budget from the mean clock arrival at
the level's registers, which it takes from the sign-off command's helper at
run time. The hand-off SDC needs no file outside the hand-off. For each mode
and corner, ``make handoff`` reads the project's SDC on the routed database
with its SPEF and the clock trees built, and writes a copy in which each
port delay holds that arrival as a number. The helper names the register
whose arrival is nearest the mean, and the copy takes its late arrival for
an input's maximum and an output's minimum and its early arrival for the
other two. The clocks are propagated in the copy.

The copy is read back alone in a new session, which must give no warning
while it is read. The arrival at every input port and the required time at
every output port must equal those of the project's SDC within 0.01 ps,
compared without reconvergence pessimism removal. The project's SDC earns
that credit between its reference register and each path's own registers,
path by path, so the copy can be pessimistic by up to the credit of a port
path. The worst setup and hold slack of every mode and corner came out the
same with both files (``make handoff`` of run signoff-05, commit ef2b651).

The mean arrivals of that build are given in the table below, in ps. They
count from the clock port as driven by BUFx2_ASAP7_75t_R, the driving cell
of the SDC.

=========  ========  ===========  ===========  ===========
Level      Clock     SS           TT           FF
=========  ========  ===========  ===========  ===========
ilkn_top   core_clk  313.6        231.7        185.7
ilkn_top   hclk      115.5        85.2         67.8
ilkn_quad  core_clk  184.7        135.1        107.4
=========  ========  ===========  ===========  ===========

The chip's clock tree must therefore balance the registers outside the
block against the block's clock pins plus these arrivals. The Liberty view
of each level gives its insertion delay as the min_clock_tree_path and
max_clock_tree_path arcs of its clock pins.

2.4 Release 1.1
---------------

Release 1.1 adds the LANE_AHEAD register (ilkn Interface Specification,
section 4.2) as a functional ECO on the routed top of release 1.0, and
leaves every port, pin, port budget and latency as released. ``make
signoff-eco`` builds release 1.0 to GDS, applies the ECO to its routed top
(the ilkn ECO Plan, section 7), signs off the top of the ECO, runs the
project's own checks on its netlist and builds the hand-off of 1.1 in
``build/handoff_eco``, laid out as section 2.1 gives. On main, which now
builds the derivative of section 10, ``make release-1.0`` and ``make
release-1.1`` clone the release commit into ``build/release-VERSION/tree``
and run that commit's ``make signoff`` or ``make signoff-eco`` there, so
both hand-offs come from their own release trees. The provenance of each
view of 1.1 is given in the table below.

==================  ============================================================
View                Built from
==================  ============================================================
ilkn_quad, every    release 1.0's build of the quad, unchanged: its layout,
view                netlist, SPEF, Liberty and SDC are those of section 2.2
ilkn_top GDS        the ECO's final DEF (build/ilkn_top_eco), with the quad's GDS
ilkn_top LEF and    the ECO's routed database and SPEF, one session each corner,
Liberty             as for release 1.0
ilkn_top netlist,   the ECO's routed database and its extraction
SPEF
ilkn_top SDC        the top's SDC of each mode on the ECO's routed database and
                    SPEF, written and read back as section 2.3 gives
==================  ============================================================

The ECO adds 688 cells to the top and moves or removes none. Its pins,
outline, clock ports and port budgets are those of release 1.0, so the
chip's integration of 1.0 holds for 1.1. The new flip-flops hang on copies
of the leaf buffers of the released clock tree and count in the mean clock
arrival of section 2.3: at SS the top's core_clk mean moves from 313.6 to
314.6 ps, and its hclk mean stays at 115.5 ps (``make handoff-eco`` on the
build of run eco-02). The hand-off SDC of 1.1 carries these figures.

3 Clocks and Resets
===================

3.1 Clocks
----------

The clock, reset and mode ports are connected as given in the table below.

=============  ====================================================================
Port           Connection
=============  ====================================================================
core_clk       1.0 GHz in func and 200 MHz in shift, east edge at mid-height. It
               must come from the same reference as the PHY gearboxes of both
               ends, because the link is synchronous (25 words in 134 cycles).
hclk           250 MHz in func and 200 MHz in shift, north edge, asynchronous to
               core_clk
core_rst_n     active low, asserted asynchronously, released synchronously inside
hresetn        active low, asserted asynchronously, released synchronously inside
test_mode      0 in func, 1 in shift
scan_en        0 in func, 1 while shifting
=============  ====================================================================

The top's clock tree drives the core_clk pin of each quad early by the
quad's own insertion delay, which its tree builder reads from the quad's
Liberty view. The quad's min_clock_tree_path and max_clock_tree_path arcs
at a clock transition of 20 ps, and the arrival and transition that the
top gives the quads' clock pins, are given in the table below in ps. They
were read from the Liberty views and from the timer, one corner per
session, on the routed top with its SPEF and the func SDC, in the build of
run signoff-05.

========================================  ==============  ==============  ==============
Figure                                    SS              TT              FF
========================================  ==============  ==============  ==============
Quad insertion, min and max clock tree    147.4, 180.2    111.6, 135.7    90.9, 110.5
path
Arrival at the quads' core_clk pins,      132.7 to 163.2  98.1 to 122.6   78.5 to 100.3
early to late
Transition at the quads' core_clk pins    16.9 to 25.1    13.3 to 19.1    11.7 to 16.4
========================================  ==============  ==============  ==============

The register access path is the only crossing between core_clk and hclk.
The block's SDC bounds it with set_max_delay and no hold check, and chip
constraints must not time it otherwise.

3.2 Resets
----------

Each reset passes a two-flop reset synchronizer in its own domain, so the
chip drives it from its reset controller without a synchronizer of its own.
Any pulse that clears the synchronizer resets the whole domain, because the
synchronized reset then stays low for two more edges. In test_mode the
synchronizers are bypassed and the synchronized resets follow their ports,
so the tester controls both resets directly. Both resets must be asserted
together at power-up. The behaviour of each domain is given in the table
below, and in full in the ilkn Specification, section 2.2.

==========  ==========  ==============================  ===================================
Domain      Reset       While asserted                  After release
==========  ==========  ==============================  ===================================
core_clk,   core_rst_n  outputs at their reset values   the top logic leaves reset two
top logic               from the first core_clk edge,   edges after core_rst_n rises, then
                        AHB accesses end with ERROR     sends a new metaframe and searches
                                                        for lock and alignment
core_clk,   tq_rst_n    as the top logic                one edge after the top logic
quads       (inside)
hclk, AHB   hresetn     ahb_hreadyout high, OKAY, no    two more hclk edges, a transfer
slave                   transfer taken, the core runs   started in them is taken and
                        on unchanged                    performed once the slave leaves
                                                        reset
==========  ==========  ==============================  ===================================

4 Pins and Budgets
==================

4.1 Pin Map
-----------

The pins of each edge of the top are given in the table below, as placed
in the routed layout. Positions are measured from the die's south-west
corner.

=======  ======================  =====  =====  ========================================
Edge     Ports                   Pins   Layer  Span
=======  ======================  =====  =====  ========================================
west     ln_* of 12 lanes        1,644  M4     y = 14.1 to 374.9 um, each pin facing
                                               its quad's pin, lane 0 in the south
east     us_*, core_clk          581    M4     y = 128.2 to 256.2 um (middle third),
                                               core_clk at mid-height
north    ahb_*, hclk             87     M5     x = 90.2 to 132.9 um, over the strip
                                               east of the quads
south    scan_*, test_mode,      38     M5     x = 90.2 to 132.9 um
         core_rst_n, hresetn
=======  ======================  =====  =====  ========================================

Each lane's 137 pins lie in the band of its quad, in the quad's order from
the south (ln_rx_data, ln_rx_valid, ln_rx_slip, ln_tx_data, ln_tx_valid). The
PHY gearboxes abut the west edge.

4.2 Budgets
-----------

The port groups, their clocks and the delays that the block leaves to the
chip in func are given in the table below. Each counts from the mean clock
arrival at the top's registers (section 2.3).

=================  ========  ===========  ==========================================
Ports              Clock     Func delay   Note
=================  ========  ===========  ==========================================
ln_*               core_clk  350 ps
us_*               core_clk  500 ps
ahb_*              hclk      1.8 ns
scan_in, scan_out  both      200 ps       hclk chain (bit 16) 800 ps
scan_en,           core_clk  200 ps
test_mode
core_rst_n,        none                   asynchronous, bounded to one period of
hresetn                                   their clock
=================  ========  ===========  ==========================================

In shift mode every port other than the clocks has an input or output delay
of 1.0 ns (ilkn Specification, section 11.2).

5 Supplies and Power Grid
=========================

The block has one supply pair, VDD and VSS. Their pins are the M9 straps of
the top's grid, 0.544 um wide and alternating at a pitch of 10.8 um for each
net, which run north to south from y = 1.07 to 383.41 um over the whole
block. The chip's grid connects to them from above or continues them at the
same pitch.

Under the M9 straps, M8 straps of the same width and pitch run east to west
over the whole block, joined to M9 by vias at a cut pitch of 0.114 um. M8
is fed from the rows through 0.120 um M5 straps at 10.8 um, and each quad's
M6 straps are reached from M9 through via stacks. The reasons for these
widths are given in the ilkn Specification, section 12.4.

The static IR drop limit of 3% per rail is shared as 1% in a quad and 2% at
the top, because the drops of the two levels add. The limit is counted from
the block's M9 supply pins and assumes 2 mW per deskew memory and 3 mW per
channel-buffer memory at full rate. Run signoff-05 measured 0.41% on VDD and
0.43% on VSS in the quad and 1.58% and 1.78% at the top.

6 Scan
======

The block has 17 scan chains, each within one clock domain, stitched by
location after placement. Their scan_in and scan_out bits and lengths are
given in the table below (the scan trace of run signoff-05, commit
ef2b651).

=============  ==========  ========  ===============================  ============
Bits           Owner       Clock     Chains                           Flops
=============  ==========  ========  ===============================  ============
3q to 3q+2     u_quad q    core_clk  one per lane band of quad q      1,351, 1,351
                                     (q = 0 to 3), from the south     and 1,352
12 to 15       top         core_clk  four bands of the top logic      1,581 to
                                     from the south                   1,582
16             top         hclk      the AHB slave                    80
=============  ==========  ========  ===============================  ============

Both clocks shift at 200 MHz with test_mode and scan_en at 1. scan_en
drives the scan enable of every scan flip-flop and the test enable of every
clock gate through a buffer tree built at placement, so it is timed as a
signal in shift mode and needs no clock-like treatment. The four reset
synchronizer flip-flops are the only flip-flops outside the chains, because
the kit has no scan flip-flop with an asynchronous reset. scan_out is tied
to 0 in the RTL, so the chains exist only in the netlist.

7 Lane Count and Throughput
===========================

The link has 12 lanes, three per quad, instead of the 16 of the
requirements, which accept 3 to 5 lanes per quad after trial synthesis.
Three gave the cell count nearest the estimate (ilkn Specification, section
1.2). The design payload is 11,555 Mb/s per lane and 138.7 Gb/s for the
link, three quarters of the 16-lane figure (ilkn Specification, section 9).
The testbench's workload measured 11,511 Mb/s per enabled lane, 138,127 Mb/s
over the 12 lanes (run signoff-05). The chip therefore connects 12
gearboxes, and the far end must be a 12-lane link with the same MF_LEN and
the protocol choices of the ilkn Specification, section 5.

8 Memories
==========

The block contains the 16 memories given in the table below. They are the
kit's fake register files, whose Liberty has a typical view only, so timing
through them carries a 10% derate and is an estimate. They have no GDS and
are black boxes in DRC and LVS, so the chip's GDS merge must supply their
layout.

==================  =====  ===========  ===================================
Macro               Count  Size (um)    Place
==================  =====  ===========  ===================================
fakeregfile_64x64   12     8.36 x 28.0  deskew, three in each quad
fakeregfile_128x64  4      8.36 x 33.6  channel buffer, two-by-two at the hub
==================  =====  ===========  ===================================

9 Known Limitations
===================

Both levels are signed off (run signoff-05). The limitations are given in
the table below.

=======================================  ====================================================
Limitation                               State
=======================================  ====================================================
Setup margin at the top                  +11.2 ps in the top's sign-off and +5.7 ps in
                                         flat timing (run flat-02), on the lane counter
                                         read from quad 0
Hand-off SDC without reconvergence       each port path can be up to its credit more
credit                                   pessimistic than in sign-off (section 2.3)
One extraction for every corner          the kit has one set of rules, so FF and SS differ by
                                         their Liberty only
Memories                                 typical-only timing with a 10% derate, assumed
                                         power in the IR drop, black boxes in DRC and LVS
A port takes a transfer in the cycle of  accepted (design review S6), outcomes in the ilkn
a reset assertion (core) or in the two   Interface Specification, section 5
hclk cycles after release (AHB)
Enabled lanes 62 or more words apart     the link does not align and no status bit shows
keep the search from ending              why (design review M5, outcome specified in the
                                         ilkn Interface Specification, section 4.2)
Reference rules for lanes that are       S2 covered by a testbench run, S3 to S5 by the
disabled or lose lock (S2 to S5)         unit testbench of rx_align only
Packet in progress at alignment          its tail arrives without a start marker
Data word with a damaged sync header     packet ends with us_rx_err, but a damaged word with
                                         bits 63 and 62 set can move the packet's tail to
                                         another channel (ilkn Specification, section 4.5)
MF_LEN written under traffic             a write from 12 edges before the diagnostic slot
                                         to a receive lane's next word 0 makes that lane
                                         lose metaframe lock (ilkn Specification,
                                         section 5.3). No run writes MF_LEN under traffic
Counter saturation and a COUNTER_CLEAR   not tested
in the cycle of an event
=======================================  ====================================================

10 The 16-Lane Derivative
=========================

``make signoff`` on main builds the 16-lane derivative ilkn16 and ``make
handoff`` its views in ``build/handoff_ilkn16``, with the files of section
2.1 under the level names ilkn16_quad and ilkn16_top. Releases 1.0 and 1.1
are built from their own commits (section 2.4). Both levels of the
derivative gave SIGNOFF PASS at its RTL freeze (run ilkn16-signoff-02), and
it is not yet released. Its state is given in the README and in the run
records. What the chip sees differently from release 1.x is
given in the table below, from the layout of run ilkn16-signoff-02.

=============================  ==============================  ==================================
Item                           Release 1.x                     ilkn16
=============================  ==============================  ==================================
Block and partition            ilkn_top, ilkn_quad             ilkn16_top, ilkn16_quad
Die, block                     133.92 x 384.48 um              145.64 x 424.44 um
Die, quad                      83.00 x 89.37 um                99.09 x 99.36 um
Lanes and PHY gearboxes        12, three a quad                16, four a quad
West edge pins                 1,644, y = 14.1 to 374.9 um     2,192, y = 12.4 to 411.9 um
East edge pins                 581, y = 128.2 to 256.2 um      581, y = 141.5 to 282.9 um
North edge pins                87, x = 90.2 to 132.9 um        87, x = 106.3 to 117.6 um
South edge pins                38                              46, x = 106.3 to 115.5 um
Scan chains                    17, bits 3q to 3q+2 in quad q,  21, bits 4q to 4q+3 in quad q,
                               top 12 to 16                    top 16 to 20 (hclk chain bit 20)
Memories                       16: 12 deskew, 4 channel        20: 16 deskew, 4 channel buffer
                               buffer
Register crossing              level handshake, which can      toggle handshake, answered by the
                               hang after a core reset         core while in reset
Resets at power-up             asserted together               asserted together and held
                                                               together for at least 5 hclk
                                                               cycles (ilkn Interface
                                                               Specification, section 4.3)
Mean clock arrival at the      top core_clk 313.6, 231.7,      top core_clk 306.3, 226.3, 180.9;
registers, SS, TT, FF (ps),    185.7; hclk 115.5, 85.2, 67.8;  hclk 93.1, 67.7, 53.3; quad
section 2.3                    quad 184.7, 135.1, 107.4        184.9, 135.5, 107.8
Static IR drop, VDD and VSS    quad 0.41%, 0.43%;              quad 0.56%, 0.65%;
                               top 1.58%, 1.78%                top 1.87%, 1.42%
=============================  ==============================  ==================================

The port budgets of section 4.2 and the power grid of section 5 hold, with
the M9 straps over the whole of the taller die. The hclk chain's scan_in and scan_out bit moves from 16 to 20,
so its 800 ps budget applies to bit 20. The memories' notes of section 8
hold for all 20.
