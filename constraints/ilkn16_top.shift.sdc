# -----------------------------------------------------------------------------
# ilkn16_top.shift.sdc : controller top level, scan shift mode
# -----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# -----------------------------------------------------------------------------
# core_clk and hclk
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the raw reset ports drive the flops' resets directly
set_case_analysis 1 [get_ports test_mode]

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
set_load 10 [get_ports -filter "direction == output" us_*]

# -----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Every port but the clocks takes 20% of the shift period, scan ports included.
# The AHB ports, hresetn and the last scan chain belong to hclk, the rest to core_clk.
set fabric_chain   [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_inputs  [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
lappend fabric_inputs  {*}[get_ports "scan_in\[$fabric_chain\]"]
lappend fabric_outputs {*}[get_ports "scan_out\[$fabric_chain\]"]
set core_inputs    {}
set core_outputs   {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $fabric_inputs} { lappend core_inputs $port }
}
foreach port [all_outputs] {
    if {$port ni $fabric_outputs} { lappend core_outputs $port }
}

set_input_delay  {*}$core_outside -max 1000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs

# -----------------------------------------------------------------------------
# Register access crossing
# -----------------------------------------------------------------------------

# The clocks stay asynchronous in shift and no chain crosses domains, so the
# functional crossings keep a bound of one shift period and no hold check
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
