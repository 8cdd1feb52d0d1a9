# -----------------------------------------------------------------------------
# ilkn16_top.tcl : layout settings of the top level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The quad's LEF and timing views, written from its routed database
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                     build/ilkn16_quad/ilkn16_quad.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                     build/ilkn16_quad/ilkn16_quad_@corner@.lib]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core_utilization  0.52
set core_margin       1.080
set quad_master       ilkn16_quad
set quad_channel      8.0
# Every port of the block is buffered, the lane ports too, so their 1,644
# buffers get a band of rows between the die's west edge and the quads. The
# band is cut back by the quads' 2 um halo, and a 4 um band left no row.
set lane_buffer_band  6.0
set chan_buf_macro    fakeregfile_128x64
set chan_buf_columns  1
set macro_halo        2.0
set macro_channel     6.0
# The band west of the channel-buffer columns carries the hub's buses to the
# quads north and south of it, past the macros, over which M5 is taken by
# their supply straps. At 16.6 um it left 15 gcell edges over capacity
# beside and over the columns (run ilkn16-route-01), so it is 20 um.
set logic_band        20.0
set row_min_width     2.0
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_hor     M4
set pin_layer_ver     M5
set clock_port        core_clk
set north_ports       {ahb_* hclk}
set south_ports       {scan_* test_mode core_rst_n hresetn}
set user_ports        {us_*}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
# The top's share of the drop is 2%. The first grid dropped 2.07% on VDD in
# the rows just above the channel-buffer cluster, whose rails met no M5 strap
# because the macros' grid cut the core's straps 2 um around them, and 2.38%
# on VSS at a channel-buffer macro (run signoff-02). The macros' grid now
# cuts them 0.5 um around and their own 0.120 um straps come twice as often
# (0.216 um straps made M4 via pads that the deck refuses, M4.W.3). The via
# stacks from M5 to M8 and from the quads' M6 to M9 take the width of the
# upper strap on M6 and M7, which the deck limits to 0.64 um (M6.W.2 and
# M7.W.2, run signoff-03), so M8 and M9 carry 0.544 um straps. Each M8
# strap that crosses an M5 strap of its net takes a via stack whose M6 pad
# blocks 0.544 um of M6 tracks, so at a 5.4 um pitch a fifth of M6 was lost
# over the macros' dense M5 straps and the global route overflowed there
# (run route-03). The straps stand 10.8 um apart.
# The rows that end against a channel-buffer column reached their nearest M5
# strap 9 um away, because the one beside the column fell within the
# macros' grid halo and was cut, and two leaf clock buffers at such a row end
# dropped 1.87% of VDD (run ilkn16-signoff-02). The core's M5 straps stand
# 5.4 um apart, which halves the longest run of a rail to a strap and costs
# M5 under 3% of its tracks.
set m5_strap          {-width 0.120 -spacing 0.072 -pitch  5.40 -offset 2.700}
set m8_strap          {-width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.700}
set m9_strap          {-width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.700}
set macro_grid_halo   0.5
set macro_m5_strap    {-width 0.120 -spacing 0.072 -pitch  1.08 -offset 0.540}
set upper_cut_pitch   0.114

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layers     {M1 M7}
set supply_pin_layer  M9

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable       scan_en
set scan_in_bus       scan_in
set scan_out_bus      scan_out

# The top's own chains take the last bits of the bus, in this order; the
# bits below pass straight to the quads
set scan_chains       {core_clk 4 hclk 1}
set sync_first_stages {*sync*.meta*}
set scan_row_height   1.08

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The top's own cells fill only about 40% of the strip beside the quads. At a
# target density of 0.60 the placer spread them over the full height of the
# stack and the scheduler landed 100 um from the channel-buffer macros whose
# read address it drives. At 0.80 the hub beside the macros was packed so
# tight that 1,825 shorts and spacing faults stayed on M4 at their pins after
# detailed routing (run route-01), so the hub is placed at 0.72 and cells in
# crowded routes are swelled.
set place_density     0.72
# Signal wires are estimated on the layers that the long nets of the routed
# 1.x top lie on, 65% of the kit's average resistance (run ilkn16-wire-01)
set signal_wire_rc    {-resistance 2.1145e-02 -capacitance 1.6349e-01}
set place_options     {-routability_driven}
set port_buffer       BUFx2_ASAP7_75t_R
set report_paths      10

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew    30
set setup_margin      10
set hold_margin       10
# Channel-buffer inputs shared with logic get their own buffer, on which
# hold repair pads them (cts.tcl)
set hold_isolated_macros {fakeregfile_128x64}
set macro_input_buffer   BUFx2_ASAP7_75t_R
set macro_input_offset   3.0
# The ECO on the extracted database keeps more hold in hand, for the few ps
# by which the sign-off's extraction and flat timing can differ. At 15 ps the
# sign-off read 14.5 ps of hold at FF, after the channel buffer's own input
# buffers had taken the hold cells off the framer's paths and left +64 ps of
# setup, so the top keeps 17 ps.
set eco_setup_margin    10
set eco_hold_margin     17
set port_buffer_reach   100.0
set wire_buffer_spacing 100.0
# The sign-off read one pin's slew 1.4 ps over the kit's 320 ps where the
# layout's timer read it under, so the top's ECO buffers nets from 304 ps
set eco_slew_limit      304
# The global route keeps room for pin access only on the layers with pins
# to reach: M2 for the cells' M1 pins and M4 for the macros' and the quads'
# (run route-03). M3 is the hub's local vertical layer. M5 carries the buses
# along the quads' east edges, and with a reserve of 0.10 one edge of it
# beside quad 2 stayed over capacity (run ilkn16-route-01).
set route_adjustments {M2 0.25 M3 0.10 M4 0.25 M5-M7 0.05}
set route_iterations  64
set pin_via_keepout_macros {fakeregfile_128x64}
set pin_via_keepout   0.060
# Each threshold flavour has its own implant, so each needs its own fillers
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
