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
only. The quad's views are needed to build the top and to time across both
levels. After placement (run place-02) the top's die is 128.84 x 384.48 um
and the quad's 83.86 x 89.37 um.

1.1 Hand-off Views
------------------

The hand-off views and their state are given in the table below. Views
marked as estimates are written from the placed database, before the clock
tree and routing, and say so in their header.

======================  ======================================  ======================================
View                    ilkn_quad                               ilkn_top
======================  ======================================  ======================================
SDC, func and shift     now (constraints/)                      now (constraints/)
netlist                 now, from synthesis and from placement  now, from synthesis and from placement
                        with scan chains stitched               with scan chains stitched
LEF abstract            after placement, estimate               with routing
Liberty, slow, typical  after placement, estimate               with routing
and fast
SPEF                    with routing                            with routing
GDS                     with routing                            with routing
======================  ======================================  ======================================

2 Clocks and Resets
===================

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

Each reset passes a two-flop reset synchronizer in its own domain, so the
chip drives it from its reset controller without a synchronizer of its own.
Any pulse that clears the synchronizer resets the whole domain, because the
synchronized reset then stays low for two more edges. In test_mode the
synchronizers are bypassed and the synchronized resets follow their ports,
so the tester controls both resets directly.

The register access path is the only crossing between core_clk and hclk.
The block's SDC bounds it with set_max_delay and no hold check, and chip
constraints must not time it otherwise. Port budgets are counted from the
mean clock arrival at the block's registers, so the chip's clock tree must
balance core_clk and hclk to the block's registers, using the insertion
delay of the top's Liberty view once it exists.

3 Ports and Budgets
===================

The port groups, their edges and the delays that the block leaves to the
chip are given in the table below. Signal pins lie on M4 on the west and
east edges and on M5 on the north and south edges. The pin counts per edge
are given in the ilkn Specification, section 12.

=================  ======  ========  ===========  ==========================================
Ports              Edge    Clock     Func delay   Note
=================  ======  ========  ===========  ==========================================
ln_*               west    core_clk  350 ps       abut the PHY gearboxes, lane 0 south,
                                                  each pin facing its quad's pin
us_*               east    core_clk  500 ps       middle third of the edge
ahb_*              north   hclk      1.8 ns
scan_in, scan_out  south   both      200 ps       hclk chain (bit 16) 800 ps
scan_en,           south   core_clk  200 ps
test_mode
core_rst_n,        south   none                   asynchronous, bounded to one period of
hresetn                                           their clock
=================  ======  ========  ===========  ==========================================

In shift mode every port other than the clocks has an input or output delay
of 1.0 ns (ilkn Specification, section 11.2).

4 Scan
======

The block has 17 scan chains, each within one clock domain. Their scan_in
and scan_out bits are assigned as given in the table below.

=============  ==========  ========  ===========================================
Bits           Owner       Clock     Chains
=============  ==========  ========  ===========================================
3q+2 to 3q     u_quad q    core_clk  one per lane band of quad q (q = 0 to 3)
15 to 12       top         core_clk  four bands of the top logic from the south
16             top         hclk      the AHB slave
=============  ==========  ========  ===========================================

Both clocks shift at 200 MHz. scan_en drives the scan enable of every scan
flip-flop and the test enable of every clock gate through a buffer tree
built at placement, so it is timed as a signal in shift mode and needs no
clock-like treatment. The four reset synchronizer flip-flops are the only
flip-flops outside the chains. The chains are stitched by placement, and
scan_out is tied to 0 in the RTL.

5 Supplies and Power Grid
=========================

The block has one supply pair, VDD and VSS. The top's grid covers the whole
block on M8 and M9, with its supply pins on M9, and reaches each quad's M6
straps through via stacks. Signals use M1 to M7 at the top and M1 to M6 in
the quads, so no layer is left for chip signals over the block.

The static IR drop limit of 3% per rail is shared as 1% in a quad and 2% at
the top, because the drops of the two levels add. The limit is counted from
the block's M9 supply pins and assumes 2 mW per deskew memory and 3 mW per
channel-buffer memory at full rate.

6 Lane Count
============

The link has 12 lanes, three per quad, instead of the 16 of the
requirements, which accept 3 to 5 lanes per quad after trial synthesis. Three
gave the cell count nearest the estimate (ilkn Specification, section 1.2).
The payload is 138.7 Gb/s, three quarters of the 16-lane figure (ilkn
Specification, section 9). The chip therefore connects 12 gearboxes, and the
far end must be a 12-lane link with the same MF_LEN and the protocol choices
of the ilkn Specification, section 5.

7 Memories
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

8 Known Limitations
===================

The block is not signed off. Clock trees, routing, hold repair, IR drop,
DRC and LVS have not been run at either level. The remaining limitations
are given in the table below.

=======================================  ====================================================
Limitation                               State
=======================================  ====================================================
Quad port budgets assume 60 um of wire,  open (design review M3), flat timing across both
quads 0 and 3 stand 95 to 180 um from    levels not run yet
the hub
A port takes a transfer in the cycle of  accepted (design review S6), outcomes in the ilkn
a reset assertion (core) or in the two   Interface Specification, section 5
hclk cycles after release (AHB)
Lanes more than 62 words apart, enabled  open (design review M5), the link does not align
or not, keep the search from ending      and no status bit shows why
Reference rules for lanes that never     checked on a unit bench of rx_align only, no
lock or are disabled (S2 to S5)          testbench run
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
