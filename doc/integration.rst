..
   -----------------------------------------------------------------------------
   integration.rst : chip integration notes for ilkn16
   -----------------------------------------------------------------------------

========================
ilkn16 Integration Notes
========================

1 Design
========

ilkn16 is delivered as one hard block, ilkn16_top, which holds four placed
copies of the hardened partition ilkn16_quad. The chip instantiates
ilkn16_top only. It carries 16 lanes, four in each quad, for one bonded
Interlaken link at 12.5 Gb/s per lane. Its die is 145.64 x 424.44 um and the
quad's 99.09 x 99.36 um. The four quads are stacked on the west edge, lane
0 in the south, behind a band of lane port buffers. The top's own logic and
the four channel-buffer memories lie in a strip east of them. The block
uses every metal layer from M1 to M9, so no chip signal can be routed over
it.

This document describes ilkn16 at the commit that the hand-off's BUILD
note names, with the figures of run ilkn16-signoff-04 (commit 633c95c).
That build carries six RTL mends made after release 2.0 (commit 499a325,
run release-03) and is not a release. Releases 1.0 and 1.1, at 12 lanes,
are covered in section 10.

2 Hand-off Views
================

2.1 Contents
------------

``make handoff`` builds the views of both levels in ``build/handoff_ilkn16``
from the routed build that ``make signoff`` lays out and signs off. The
files of each level are given in the table below, with LEVEL for
ilkn16_quad or ilkn16_top.

=============================  ======================================================
File                           Content
=============================  ======================================================
LEVEL.gds                      layout, streamed from the final DEF with the kit's
                               cells and, for the top, the quad's GDS
LEVEL.lef                      abstract with pins, obstructions on every layer used
                               and the supply pins
LEVEL_slow.lib, _typical.lib,  timing view at SS, TT and FF, without power
_fast.lib
LEVEL.v                        routed netlist with scan chains, clock trees, repair
                               buffers, taps and fillers
LEVEL.spef                     parasitics of the routed layout (section 2.2)
LEVEL.MODE.CORNER.sdc          constraints of the func and shift modes at slow,
                               typical and fast (section 2.3)
cell_list.tcl, approved.txt    the script that cuts the approved cell list from the
                               kit, and the list it cuts
=============================  ======================================================

The top's folder also holds, in ``ilkn16_quad/``, the quad's LEF, Liberty at
the three corners, GDS and netlist as the top's sign-off read them. The
hand-off carries this document as ``README.rst``, the ilkn Specification and
the ilkn Interface Specification in ``doc/``, a ``BUILD`` note with the
release and the commit it was built from, and ``SHA256SUMS``.

The area of each Liberty view is the area of its standard cells and
memories (29,449 um2 for the top and 5,289 um2 for the quad), not the
footprint. The footprint is the LEF's size: 61,815 um2 for
the top and 9,846 um2 for the quad.

``make handoff`` checks every netlist in the hand-off against the approved
list, with the SLVT share of each at most 28%, and fails and removes the
level's folder when one does not pass. It then reads each level's func and
shift SDC alone into OpenSTA with the level's netlist, Liberty and SPEF, and
fails when any endpoint has no clock (section 2.3).

2.2 Provenance
--------------

Every view below comes from the layout of run ilkn16-signoff-04, made by
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
633c95c with an empty build folder, whose figures this document gives. The
quad's final DEF is that of release 2.0. The column Estimate
names what a view rests on other than the layout and the kit.

==================  ===========  ==========================  ==================================
View                Corner       Built from                  Estimate
==================  ===========  ==========================  ==================================
GDS, both levels    none         final DEF of each level     the 20 memories are empty cells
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
Power and IR drop   TT           the sign-off's workload     2 mW per deskew memory and 3 mW
figures                          simulation on the routed    per channel-buffer memory, assumed
                                 netlist
DRC and LVS         none         the sign-off's decks        the memories are black boxes, and
                                                             DRC ran on a drawn share of
                                                             windows (section 8)
==================  ===========  ==========================  ==================================

The kit has one set of extraction rules (``rcx_patterns.rules``), so every
corner uses one SPEF with its own Liberty.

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

In shift mode the copy holds the SE pins of the scan flip-flops at 1 and
leaves scan_en free, where the project's SDC holds the port. With the port
held, the clock gates' test enable is constant, and OpenSTA then passes no
rising edge through them and leaves the gated registers without a clock
(5,428 endpoints of the quad). The copy times the same scan paths, and also
scan_en to the clock gates.

The copy is read back alone in a new session, which must give no warning
while it is read. The arrival at every input port and the required time at
every output port must equal those of the project's SDC within 0.01 ps,
compared without reconvergence pessimism removal, except scan_en in shift.
The project's SDC earns that credit between its reference register and each
path's own registers, path by path, so the copy can be pessimistic by up to
the credit of a port path. Each copy is then read alone into OpenSTA, which
must find every endpoint clocked.

The mean arrivals are given in the table below, in ps (``make handoff`` in
run ilkn16-signoff-04). They count from the clock port as driven by
BUFx2_ASAP7_75t_R, the driving cell of the SDC.

============  ========  ===========  ===========  ===========
Level         Clock     SS           TT           FF
============  ========  ===========  ===========  ===========
ilkn16_top    core_clk  323.3        241.8        195.8
ilkn16_top    hclk      90.8         66.2         52.1
ilkn16_quad   core_clk  184.8        135.4        107.7
============  ========  ===========  ===========  ===========

The chip's clock tree must therefore balance the registers outside the
block against the block's clock pins plus these arrivals. The Liberty view
of each level gives its insertion delay as the min_clock_tree_path and
max_clock_tree_path arcs of its clock pins.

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
core_rst_n     active low, asserted asynchronously, released at any time
               (section 3.2)
hresetn        active low, asserted asynchronously, released on an hclk edge as
               AHB-Lite requires (section 3.2)
test_mode      0 in func, 1 in shift
scan_en        0 in func, 1 while shifting
=============  ====================================================================

The top's clock tree drives the core_clk pin of each quad early by the
quad's own insertion delay, which its tree builder reads from the quad's
Liberty view. The quad's min_clock_tree_path and max_clock_tree_path arcs at
a clock transition of 20 ps are given in the table below, in ps (Liberty
views of run ilkn16-signoff-04).

========================================  ==============  ==============  ==============
Figure                                    SS              TT              FF
========================================  ==============  ==============  ==============
Quad insertion, min and max clock tree    153.3, 191.1    114.9, 141.7    91.9, 114.8
path
========================================  ==============  ==============  ==============

The register access path is the only crossing between core_clk and hclk.
The block's SDC bounds it with set_max_delay and no hold check, and chip
constraints must not time it otherwise.

3.2 Resets
----------

Each reset passes a two-flop reset synchronizer in its own domain. Any
pulse that clears the synchronizer resets the whole domain, because the
synchronized reset then stays low for two more edges. In test_mode the
synchronizers are bypassed and the synchronized resets follow their ports,
so the tester controls both resets directly.

Both resets are asserted asynchronously. core_rst_n may be released at any
time, because its synchronizer is inside the block. hresetn must be
released on an hclk edge, as AHB-Lite requires, because a master may start
a transfer at the first hclk edge after the release. Each reset port has a
setup arc to its clock in the Liberty views, which is the SDC's bound on
the wire from the port to its synchronizer (one period of the clock).
hresetn also clears the AHB slave's two start flip-flops directly, under
the same bound. The chip's reset controller meets it for hresetn. For
core_rst_n it may be left untimed. The two resets may be asserted and
released in any order and for any length (ilkn Interface Specification,
section 4.3).

The behaviour of each domain is given in the table below, and in full in
the ilkn Specification, section 2.2.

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
slave                   transfer taken. The core runs   started in them is taken and
                        on, and completes an access     performed once the slave leaves
                        that was in flight, whose       reset
                        answer is dropped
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
west     ln_* of 16 lanes        2,192  M4     y = 12.4 to 411.9 um, each pin facing
                                               its quad's pin, lane 0 in the south
east     us_*, core_clk          581    M4     y = 141.5 to 282.9 um (middle third),
                                               core_clk at mid-height
north    ahb_*, hclk             87     M5     x = 106.3 to 117.6 um, over the strip
                                               east of the quads
south    scan_*, test_mode,      46     M5     x = 106.3 to 115.5 um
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
scan_in, scan_out  both      200 ps       hclk chain (bit 20) 800 ps
scan_en,           core_clk  200 ps       held constant in func, so the views carry
test_mode                                 no arc
core_rst_n,        own       one period   setup arc to the synchronizer
hresetn            clock                  (section 3.2)
=================  ========  ===========  ==========================================

In shift mode every port other than the clocks has an input or output delay
of 1.0 ns of the 5 ns cycle (ilkn Specification, section 11.2). scan_en
reaches the scan enables of the top's flip-flops through a buffer tree,
1.56 ns from the port at SS in the review's build. The scan flip-flops' own
enables are held in shift and are not timed from the port. Its 1.0 ns
budget and the 1.56 ns inside stay within the 5 ns shift cycle. The
hand-off's shift SDC times scan_en to the clock gates' test enable.

5 Supplies, Power and IR Drop
=============================

The block has one supply pair, VDD and VSS. Their pins are the M9 straps of
the top's grid, 0.544 um wide and alternating at a pitch of 10.8 um for each
net, which run north to south from y = 1.07 to 423.37 um over the whole
block (13 VDD and 14 VSS straps). The LEF obstructs M8 and M9 over the rest
of the die. Above M9 the kit has only its pad layer, so the chip's bumps or
pads must reach these straps through V9 over their length, or its own M9
straps must join their ends at the same pitch.

Under the M9 straps, M8 straps of the same width and pitch run east to west
over the strip east of the quads and in the channels between them, joined
to M9 by vias at a cut pitch of 0.114 um. The quads are fed from M9 through
via stacks to their M6 straps. In the top's rows, 0.120 um M5 straps at a
pitch of 5.4 um take the rails up to M8. The reasons for these widths are
given in the ilkn Specification, section 12.4.

The power of each level at TT on the testbench's sustained workload, with
all 16 lanes and the routed netlist's parasitics, and the current that it
draws from each rail at 0.7 V, are given in the table below (run
ilkn16-signoff-04). The Liberty views carry no power.

==============  ==============  ===========  ====================================
Level           Power           Current      Note
==============  ==============  ===========  ====================================
ilkn16_quad     36.1 mW         51.5 mA      one quad, its four memories at 2 mW
                                             each included
ilkn16_top      193.6 mW        276.6 mA     the whole block, the four quads and
                                             the channel buffer's 3 mW a memory
                                             included
==============  ==============  ===========  ====================================

The static IR drop limit of 3% per rail is shared as 1% in a quad and 2% at
the top, because the drops of the two levels add. The sign-off computes the
drop at that power with every M9 pin shape of the level as an ideal supply,
so a chip that feeds the straps only at their ends adds the drop along
them. Run ilkn16-signoff-04 measured 0.56% on VDD and 0.64% on VSS in the
quad and 1.73% and 1.42% at the top. The top's worst drop is at a
channel-buffer memory's own supply pins, so it rests on the memory's
assumed 3 mW. The worst standard cells of the top, two leaf clock buffers
at the row ends beside the channel-buffer columns, drop 1.01% of VDD and
1.01% of VSS.

6 Scan
======

The block has 21 scan chains, each within one clock domain, stitched by
location after placement. Their scan_in and scan_out bits and lengths are
given in the table below (the scan trace of run ilkn16-signoff-04).

=============  ==========  ========  ===============================  ============
Bits           Owner       Clock     Chains                           Flops
=============  ==========  ========  ===============================  ============
4q to 4q+3     u_quad q    core_clk  one per lane band of quad q      1,354 or
                                     (q = 0 to 3), from the south     1,355
16 to 19       top         core_clk  four bands of the top logic      1,630 or
                                     from the south                   1,631
20             top         hclk      the AHB slave                    80
=============  ==========  ========  ===============================  ============

Both clocks shift at 200 MHz with test_mode and scan_en at 1. scan_en
drives the scan enable of every scan flip-flop and the test enable of every
clock gate through a buffer tree built at placement. The four reset
synchronizer flip-flops and the AHB slave's two start flip-flops are the
only flip-flops outside the chains, because the kit has no scan flip-flop
with an asynchronous reset. scan_out is tied to 0 in the RTL, so the chains
exist only in the netlist.

7 Lane Count and Throughput
===========================

The link has the 16 lanes of the requirements, four per quad. The design
payload is 11,555 Mb/s per lane, 184.9 Gb/s for the link (ilkn
Specification, section 9). The testbench's workload measured 11,555 Mb/s
per lane, 184,875 Mb/s over the 16 lanes (run ilkn16-signoff-04). The far end
must be a 16-lane link with the same MF_LEN and the protocol choices of the
ilkn Specification, section 5. Fewer lanes can be enabled by LANE_MASK.

8 Memories, DRC and LVS
=======================

The block contains the 20 memories given in the table below. They are the
kit's fake register files, whose Liberty has a typical view only, so timing
through them carries a 10% derate and is an estimate. The kit's own cells
move by more than that between TT and SS (a flip-flop's clock to output by
47%), so the derate is not a bound. In the review's build the paths from
the memories' outputs kept +662.7 ps in the top and +603.5 ps in the quad
at SS, the paths into their inputs +119.6 ps at the top at SS, and hold into
their inputs +19.0 ps at the top and +27.6 ps in the quad at FF.

==================  =====  ===========  =============================================
Macro               Count  Size (um)    Place
==================  =====  ===========  =============================================
fakeregfile_64x64   16     8.36 x 28.0  deskew, four in each quad along its south edge
fakeregfile_128x64  4      8.36 x 33.6  channel buffer, two columns of two against the
                                        east edge, north and south of the user pins
==================  =====  ===========  =============================================

The memories have no layout anywhere in the kit. They are empty cells in
the hand-off's GDS, and the chip's DRC and LVS will find 20 empty places
until a memory with a layout replaces them. The sign-off ran the kit's DRC
deck on the GDS of each level, with the memories as black boxes, on a share
of windows drawn by the sign-off command (36 of the quad's 100 and 129 of
the top's 645 in run ilkn16-signoff-04). It found no violation outside the
rules that the kit's stock blocks also break, which the sign-off does not
judge (13,624 markers in 11 such rules in the quad and 77,114 in 18 at the
top). The other windows were not checked. The kit has no LVS deck, so LVS
traced metal and vias to the cells' pins and extracted no device. It found every pin and port on the
net that the database gives it.

9 Known Limitations
===================

Both levels are signed off (run ilkn16-signoff-04, without the release
bars, which release 2.0 passed in run release-03). The limitations are
given in the table below.

=======================================  ====================================================
Limitation                               State
=======================================  ====================================================
Memories                                 typical-only timing with a 10% derate, assumed
                                         power in the IR drop, no layout, black boxes in
                                         DRC and LVS (section 8)
DRC on a share of windows                the other windows were not checked (section 8)
IR drop with ideal supplies              counted from every M9 strap's full length
                                         (section 5)
Hand-off SDC without reconvergence       each port path can be up to its credit more
credit                                   pessimistic than in sign-off (section 2.3)
One extraction for every corner          the kit has one set of rules, so FF and SS differ by
                                         their Liberty only
A port takes a transfer in the cycle of  accepted (design review S6), outcomes in the ilkn
a reset assertion (core) or in the two   Interface Specification, section 5
hclk cycles after release (AHB)
A lane 62 or more words ahead            LANE_AHEAD shows a lead only below MF_LEN - 61
                                         words; from there on the link aligns with that
                                         lane one metaframe out of step and no bit is set
                                         (ilkn Interface Specification, section 4.2)
Packet in progress at alignment          its tail arrives without a start marker
Data word with a damaged sync header     packet ends with us_rx_err, but a damaged word with
                                         bits 63 and 62 set can move the packet's tail to
                                         another channel (ilkn Specification, section 4.5)
MF_LEN written under traffic             a write from 12 edges before the diagnostic slot
                                         to a receive lane's next word 0 makes that lane
                                         lose metaframe lock (ilkn Specification,
                                         section 5.3). No run writes MF_LEN under traffic
=======================================  ====================================================

10 Releases 1.0 and 1.1
=======================

Releases 1.0 and 1.1 carry 12 lanes, three per quad, in ilkn_top and
ilkn_quad. On main, ``make release-1.0`` and ``make release-1.1`` clone the
release commit into ``build/release-VERSION/tree`` and run that commit's
``make signoff`` or ``make signoff-eco`` there, so both hand-offs come from
their own release trees, in the layout of section 2.1 with their own level
names. Their integration notes are those of their commits. Release 1.1 adds
the LANE_AHEAD register as a functional ECO on the routed top of release
1.0 and leaves every port, pin, budget and latency of 1.0 as released.

What the chip sees differently in ilkn16 is given in the table below, from
the layouts of runs signoff-05 (1.0) and ilkn16-signoff-04.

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
Resets                         asserted together at power-up   any order and length
Mean clock arrival at the      top core_clk 313.6, 231.7,      top core_clk 323.3, 241.8,
registers, SS, TT, FF (ps)     185.7; hclk 115.5, 85.2, 67.8;  195.8; hclk 90.8, 66.2, 52.1;
                               quad 184.7, 135.1, 107.4        quad 184.8, 135.4, 107.7
Static IR drop, VDD and VSS    quad 0.41%, 0.43%;              quad 0.56%, 0.64%;
                               top 1.58%, 1.78%                top 1.73%, 1.42%
Shift SDC in the hand-off      scan_en held at its port        the scan flip-flops' enables held
                                                               (section 2.3)
=============================  ==============================  ==================================
