# -----------------------------------------------------------------------------
# ilkn16_top.func.sdc : controller top level, functional mode
# -----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# core_clk and hclk
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan shift off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers drive the synchronized resets
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The channel buffer macros have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 4  [get_ports -filter "direction == output" ln_*]
set_load 10 [get_ports -filter "direction == output" us_*]

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Lanes, west edge, PHY gearboxes abutting
set lane_inputs  [get_ports -filter "direction == input"  ln_*]
set lane_outputs [get_ports -filter "direction == output" ln_*]
set_input_delay  {*}$core_outside -max 350 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 350 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# User bus, east edge
set user_inputs  [get_ports -filter "direction == input"  us_*]
set user_outputs [get_ports -filter "direction == output" us_*]
set_input_delay  {*}$core_outside -max 500 $user_inputs
set_input_delay  {*}$core_outside -min 0   $user_inputs
set_output_delay {*}$core_outside -max 500 $user_outputs
set_output_delay {*}$core_outside -min 0   $user_outputs

# AHB-Lite, north edge
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_outside -max 1800 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1800 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# Test ports, south edge: the last scan chain runs on hclk, the others on core_clk
set fabric_chain      [expr {[llength [get_ports scan_in*]] - 1}]
set core_test_inputs  [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_test_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set fabric_test_input  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_test_output [get_ports "scan_out\[$fabric_chain\]"]

set_input_delay  {*}$core_outside -max 200 $core_test_inputs
set_input_delay  {*}$core_outside -min 0   $core_test_inputs
set_output_delay {*}$core_outside -max 200 $core_test_outputs
set_output_delay {*}$core_outside -min 0   $core_test_outputs

set_input_delay  {*}$fabric_outside -max 800 $fabric_test_input
set_input_delay  {*}$fabric_outside -min 0   $fabric_test_input
set_output_delay {*}$fabric_outside -max 800 $fabric_test_output
set_output_delay {*}$fabric_outside -min 0   $fabric_test_output

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# core_rst_n asserts at any time and is released through reset_sync, so it has
# no input delay, a bound of one core period and no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn likewise, bounded by one hclk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# -----------------------------------------------------------------------------
# Register access crossing
# -----------------------------------------------------------------------------

# Requests and acknowledges pass sync_2ff while address and data stand still,
# so each direction is bounded by one core period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
