..
   -----------------------------------------------------------------------------
   route-02-macro-pins.rst : pin access of the channel-buffer macros
   -----------------------------------------------------------------------------

=================================================
Run route-02: pin access of the channel buffer
=================================================

After run route-01, 1,283 of the top's 1,311 routing violations lay on the
west edges of the four fakeregfile_128x64 macros, about 320 a macro, which
is more than one for each of their 210 signal pins. The extraction then
refused the layout (RCX-0577, 301 nets touching another net's metal).

The macro's LEF explains it. Each signal pin is a 24 x 24 nm square on M4 at
the west edge (x 0 to 0.024 um), and the macro's supply bars on M4 start at
x 0.048 um every 0.384 um, so a bar stands 24 nm east of about half of the
pins. The router reached every pin with a via from M5, and the via's M4
enclosure reaches 23 nm either side of its centre, to x 0.035 um::

   violation type: Metal Spacing
     srcs: net:_07398_ net:VSS
     bbox = (99.8750, 158.3040) - (99.8880, 158.3520) on Layer M4

   - _07398_ ( ...u_chan_buf.g_macro\[0\].u_sram.u_macro rdata_out[6] ) ...
       NEW M4 ( 99852 158364 ) VIA45

The deskew macros of the quad (fakeregfile_64x64) have their bars at x
0.096 um and routed clean. Keeping vias inside the pins
(-via_in_pin_bottom_layer and -via_in_pin_top_layer M4) changed nothing,
because the enclosure is larger than the pin.

V4 is now kept out of a 60 nm strip on each side of the channel-buffer
macros' west edge, by an obstruction that route.tcl adds before detailed
routing. The router then reaches each pin with an M4 wire from the west and
climbs to M5 outside the strip.

The table below gives the top's detailed route before and after.

==================  =========================  ====================  =========
Run                 Violations by iteration    At the macro edges    Extracted
==================  =========================  ====================  =========
route-01, last      5,137 1,828 ... 556 1,311  1,283                 refused
route-02            4,054 1,080 416 ... 0      0                     yes
==================  =========================  ====================  =========

With the RTL of the review fixes (run signoff-02) the same flow routed with
4,767, 1,509, 560, 231, 107 and then no violation, and the extracted top
met setup by +76.1 ps and hold by +8.0 ps.
