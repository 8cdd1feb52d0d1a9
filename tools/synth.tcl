# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------

# Arguments from flow.mk
set level     [lindex $argv 0]
set out_dir   [lindex $argv 1]
set cells_dir [lindex $argv 2]
set threads   [lindex $argv 3]
set words     [lrange $argv 4 end]
set split     [lsearch -exact $words --]
if {$split < 0} {
    set rtl_files  $words
    set macro_libs {}
} else {
    set rtl_files  [lrange $words 0 [expr {$split - 1}]]
    set macro_libs [lrange $words [expr {$split + 1}] end]
}

file mkdir $out_dir
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries: slow corner, three flavours, macros last
# -----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7

set libs {}
foreach flavour {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*]
    }
}
lappend libs {*}$macro_libs
foreach lib $libs {
    read_liberty $lib
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Only approved cells. Beyond the list, synthesis leaves out the scan flops,
# which the layout swaps in, and every flop that has no scan twin there.
set channel [open $cells_dir/dont_use.txt]
set barred [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
close $channel
lappend barred SDF* DFFHQx4* DFFLQ* DHL* DLL*
set_dont_use $barred

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$level eq "ilkn16_top"} {
    read_rtl -top $level -blackbox ilkn16_quad -ignore_assertions $rtl_files
} else {
    read_rtl -top $level -ignore_assertions $rtl_files
}

# Registers keep their names and polarity, so the netlist can be proved
# against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# insertion delay of the tree must not be charged to the port paths. A zero
# latency tells gatesyn so; the layout sources the SDC again after its tree.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Always-enabled clock gates would otherwise be dropped
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_self_check             > $out_dir/self_check.rpt
report_results

# -----------------------------------------------------------------------------
# Equivalence job
# -----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through links, so the
# job runs from the level's real build folder with the files one folder below.

set below [file tail $out_dir]
set clocks [lmap clock [get_clocks *] { get_name $clock }]
set quoted [lmap lib $libs { format "'%s'" [file normalize $lib] }]

# An x that the RTL leaves open (a read past an array's end, say) may take any
# value in the netlist, so such findings turn golden_x to dont_care
set channel [open $out_dir/reference.findings]
set open_values [regexp -line {^(x|undriven|full_case|parallel_case)\M} [read $channel]]
close $channel
set golden_x [expr {$open_values ? "dont_care" : "free"}]

set job [open $out_dir/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$below/reference.v', '$below/reference.v.boxes'\]"
puts $job "  - \['$below/$level.v', '$below/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks { format "'%s'" $clock }] {, }]\]"
if {[llength $clocks] > 1} {
    # Several clocks: the crossings are judged by the sign-off crossing check
    puts $job "control_rule: off"
}
puts $job "hints: \['$below/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$below/eqcheck.json'"
puts $job "log_file: '$below/eqcheck.log'"
close $job
