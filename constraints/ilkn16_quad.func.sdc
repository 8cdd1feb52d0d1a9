# -----------------------------------------------------------------------------
# ilkn16_quad.func.sdc : lane quad, functional mode
# -----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# core_clk
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the quad uses its own registered copy of tq_rst_n
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The deskew macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Lane ports, west edge, abutting the top's lane pins
set lane_inputs  [get_ports {ln_rx_data* ln_rx_valid*}]
set lane_outputs [get_ports {ln_tx_data* ln_tx_valid* ln_rx_slip*}]
set_input_delay  {*}$outside -max 380 $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max 380 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# Top-facing ports, east edge, with the test ports grouped beside them
set east_inputs  [get_ports -filter "direction == input" {tq_* scan_in* scan_en test_mode}]
set east_outputs [get_ports -filter "direction == output" {tq_* scan_out*}]
set_input_delay  {*}$outside -max 250 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 250 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs
