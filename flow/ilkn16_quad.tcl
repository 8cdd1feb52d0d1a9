# -----------------------------------------------------------------------------
# ilkn16_quad.tcl : layout settings of the lane quad
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set core_utilization  0.52
set aspect_ratio      1.0
set max_aspect        1.2
set core_margin       0.540
set deskew_macro      fakeregfile_64x64
set macro_halo        2.0
set macro_channel     6.0
set row_min_width     2.0
set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_hor     M4
set pin_layer_ver     M5
set clock_port        core_clk

# Per-lane ports, in their order within each lane group from the south
set lane_ports_west   {ln_rx_data ln_rx_valid ln_rx_slip ln_tx_data ln_tx_valid}
set lane_ports_east   {tq_tx_word tq_tx_ctrl tq_tx_load tq_rx_rd_en tq_rx_word
                       tq_rx_ctrl tq_rx_wr tq_rx_wr_first tq_rx_locked
                       scan_in scan_out}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
# The quad's share of the drop is 1%. Straps of 0.288 um on M6 and 0.120 um
# on M5 at 10.8 um dropped 1.27% at the deskew macro of lane 2 (run
# signoff-01), so the M6 straps are nearly twice as wide and twice as many.
# The macros' own M5 straps stay 0.120 um wide but come twice as often:
# 0.216 um straps made 0.096 um tall M4 via pads on the macros' bars, which
# the deck refuses (M4.W.3, run signoff-03).
set m5_strap          {-width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.700}
set m6_strap          {-width 0.544 -spacing 0.096 -pitch  5.40 -offset 2.700}
set macro_m5_strap    {-width 0.120 -spacing 0.072 -pitch  1.08 -offset 0.540}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set signal_layers     {M1 M6}
set supply_pin_layer  M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_enable       scan_en
set scan_in_bus       scan_in
set scan_out_bus      scan_out

# One chain per lane band, counted from the south, on every bit of the bus
set scan_chains       {core_clk lanes}
set sync_first_stages {}
set scan_row_height   1.08

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density     0.60
# Signal wires are estimated on the layers that the long nets of the routed
# 1.x quad lie on, 71% of the kit's average resistance (run ilkn16-wire-01)
set signal_wire_rc    {-resistance 2.3007e-02 -capacitance 1.7670e-01}
set place_options     {}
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
# The quad's setup paths keep over 100 ps, so the deskew macros' inputs stay
# on their nets as synthesized (cts.tcl)
set hold_isolated_macros {}
# The ECO on the extracted database keeps more hold in hand, for the few ps
# by which the sign-off's extraction and flat timing can differ
set eco_setup_margin    10
set eco_hold_margin     15
set port_buffer_reach   100.0
set wire_buffer_spacing 100.0
# The global route keeps room for pin access only on the pin layers, M2 for
# the cells' M1 pins and M4 for the macros' (as at the top, run route-03).
# M6 is the only layer that runs east and west over the deskew macros, and
# with a reserve of 0.25 one row of nine gcell edges over the first macro
# stayed over capacity (run ilkn16-layout-01).
set route_adjustments {M2 0.25 M3 0.10 M4 0.25 M5-M6 0.10}
set route_iterations  64
set pin_via_keepout_macros {}
set pin_via_keepout   0.060
# Each threshold flavour has its own implant, so each needs its own fillers
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
