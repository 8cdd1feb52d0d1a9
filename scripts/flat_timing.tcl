# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its quads
# -----------------------------------------------------------------------------

set mode            $::env(MODE)
set corner          $::env(CORNER)
set out_dir         $::env(TIMING_OUT)
set top_netlist     $::env(TOP_NETLIST)
set quad_netlist    $::env(QUAD_NETLIST)
set top_spef        [string map [list @corner@ $corner] $::env(TOP_SPEF)]
set quad_spef       [string map [list @corner@ $corner] $::env(QUAD_SPEF)]
set clocks          $::env(TIMING_CLOCKS)
set unannotated_max $::env(UNANNOTATED_LIMIT)
set quads           {u_quad0 u_quad1 u_quad2 u_quad3}
set sdc             constraints/ilkn16_top.$mode.sdc

if {$clocks ni {propagated ideal}} {
  error "clocks must be propagated or ideal, not '$clocks'"
}
set parasitics [expr {$top_spef eq "" && $quad_spef eq "" ? "none" : "spef"}]
if {$parasitics eq "spef" && ($top_spef eq "" || $quad_spef eq "")} {
  error "parasitics of one level only: top '$top_spef', quad '$quad_spef'"
}
foreach path [list $top_netlist $quad_netlist $sdc build/cells/physical.txt \
                   {*}[lsearch -all -inline -not [list $top_spef $quad_spef] ""]] {
  if {![file exists $path]} { error "missing $path" }
}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

# Newest release of each family, as the layout reads them. The macros have
# a typical view only, which serves both corners.
set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*]
    if {![llength $found]} { error "no $family $vt Liberty at $corner" }
    lappend libs [lindex [lsort $found] end]
  }
}
lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $libs {
  if {![file exists $lib]} { error "missing $lib" }
  read_liberty $lib
}

# No LEF is read, so the design links from Liberty alone and keeps the quads
# as hierarchical instances for read_spef -path
read_verilog $quad_netlist
read_verilog $top_netlist
if {![link_design ilkn16_top]} { error "ilkn16_top does not link" }

foreach quad $quads {
  set found [get_cells -quiet $quad]
  if {![llength $found] || ![get_property $found is_hierarchical]} {
    error "$quad is not linked as a hierarchical instance of ilkn16_quad"
  }
}

# Physical cells have no Liberty and link as empty boxes. Any other cell
# without timing is a link error.
set channel [open build/cells/physical.txt]
set physical [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
set empty_boxes [dict create]
set leaf_cells 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} { continue }
  incr leaf_cells
  if {[get_property $inst liberty_cell] ni {"" NULL}} { continue }
  dict incr empty_boxes [get_property $inst ref_name]
}
set physical_boxes 0
dict for {name count} $empty_boxes {
  if {$name ni $physical} {
    error "$count instances of $name have no Liberty cell"
  }
  incr physical_boxes $count
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach quad $quads { read_spef -path $quad $quad_spef }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The SDC's port budgets take the mean arrival of the propagated clocks
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# The quad's own SDC doubles the derate on its deskew macros, which have a
# typical view only. The top's SDC names only its own macros, so the quad's
# derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A driver whose net reaches no other pin or port (an unused adder carry, an
# open input port) has no wire to extract, so only loaded drivers count
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { error "annotation report names an unknown driver $name" }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} { return 0 }
  set pins [llength [get_pins -quiet -of_objects $net]]
  set ports [llength [get_ports -quiet -of_objects $net]]
  return [expr {$pins + $ports > 1}]
}

set annotation_note "not checked, no parasitics read"
set unannotated {}
if {$parasitics eq "spef"} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} { continue }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      lappend counts $count
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || ![llength $counts]} {
      error "unparsed annotation line: $line"
    }
    if {[has_load $name]} { lappend unannotated $name }
  }
  if {[llength $counts] != 2} { error "annotation report lacks its two counts" }
  set annotation_note [format "%d loaded drivers without parasitics (limit %d), %d unloaded" \
    [llength $unannotated] $unannotated_max \
    [expr {[tcl::mathop::+ {*}$counts] - [llength $unannotated]}]]
  if {[llength $unannotated] > $unannotated_max} {
    puts "FAIL  unannotated drivers: [join [lrange $unannotated 0 19] {, }]"
    error "$annotation_note"
  }
}

# -----------------------------------------------------------------------------
# Sides of the quad boundary
# -----------------------------------------------------------------------------

set quad_starts {}
set quad_ends   {}
set top_starts  [all_inputs]
set top_ends    [all_outputs]
foreach pin [all_registers -clock_pins] {
  if {[string match u_quad*/* [get_full_name $pin]]} {
    lappend quad_starts $pin
  } else {
    lappend top_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_quad*/* [get_full_name $pin]]} {
    lappend quad_ends $pin
  } else {
    lappend top_ends $pin
  }
}
set quad_inputs  [get_pins -filter "direction == input"  [lmap quad $quads { string cat $quad /* }]]
set quad_outputs [get_pins -filter "direction == output" [lmap quad $quads { string cat $quad /* }]]

set crossings [list \
  "quad to top" [list -from $quad_starts -through $quad_outputs -to $top_ends] \
  "top to quad" [list -from $top_starts -through $quad_inputs -to $quad_ends] \
  "quad to quad" [list -from $quad_starts -through $quad_outputs -through $quad_inputs -to $quad_ends]]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc worst_of {arguments side} {
  set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return "none" }
  return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
}

proc section {channel title} {
  puts $channel ""
  puts $channel [string repeat = 78]
  puts $channel $title
  puts $channel [string repeat = 78]
}

set name ${mode}_$corner
set report_path $out_dir/$name.rpt
set report [open $report_path w]
puts $report "Flat timing of ilkn16_top, mode $mode, corner $corner"
puts $report ""
foreach {label value} [list \
    "Top netlist"  $top_netlist \
    "Quad netlist" $quad_netlist \
    "Top SPEF"     [expr {$top_spef eq "" ? "none" : $top_spef}] \
    "Quad SPEF"    [expr {$quad_spef eq "" ? "none, wires not timed" : "$quad_spef on [join $quads {, }]"}] \
    "Constraints"  $sdc \
    "Clocks"       $clocks \
    "Cells"        "$leaf_cells, of which $physical_boxes physical without timing" \
    "Annotation"   $annotation_note] {
  puts $report [format "%-14s %s" $label $value]
}

set totals [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns  [worst_slack -min] hold_tns  [total_negative_slack -min]]
section $report "Whole design"
dict for {key value} $totals {
  puts $report [format "%-10s %10.1f ps" $key $value]
}
close $report
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1 >> $report_path

set worst [dict create]
foreach {title arguments} $crossings {
  foreach {side label} {max setup min hold} {
    dict set worst "$title $label" [worst_of $arguments $side]
    set report [open $report_path a]
    section $report "$title, $label"
    close $report
    report_checks {*}$arguments -path_delay $side -group_path_count 1 \
      -format full_clock -digits 1 >> $report_path
  }
}

# Every section must hold a path or the timer's own word that there is none
set channel [open $report_path]
set lines [split [read $channel] "\n"]
close $channel
set ruler [string repeat = 78]
set titles {}
set bodies {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[lindex $lines $index] eq $ruler && [lindex $lines $index+2] eq $ruler} {
    lappend titles [lindex $lines $index+1]
    lappend bodies ""
    incr index 2
  } elseif {[llength $titles]} {
    lset bodies end "[lindex $bodies end]\n[lindex $lines $index]"
  }
}
set expected [list "Whole design"]
foreach {title arguments} $crossings {
  lappend expected "$title, setup" "$title, hold"
}
if {$titles ne $expected} {
  error "$report_path has sections '[join $titles {', '}]'"
}
foreach title $titles body $bodies {
  if {![regexp {slack \((MET|VIOLATED)\)|No paths found\.} $body]} {
    error "section '$title' of $report_path holds no path"
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# Each session leaves its own line, and the summary is written again from
# the lines present
set line [format "%-6s %-6s %-10s %-5s %9.1f %10.1f %9.1f %10.1f" $mode $corner \
  $clocks $parasitics \
  [dict get $totals setup_wns] [dict get $totals setup_tns] \
  [dict get $totals hold_wns] [dict get $totals hold_tns]]
foreach label {setup hold} {
  append line " "
  foreach {title arguments} $crossings {
    append line [format " %9s" [dict get $worst "$title $label"]]
  }
}
set channel [open $out_dir/$name.summary w]
puts $channel $line
close $channel

set summary [open $out_dir/summary.txt w]
puts $summary "Flat timing of ilkn16_top in ps: worst slack and total negative slack over all,"
puts $summary "then the worst slack of paths from a quad to the top, from the top to a quad"
puts $summary "and from quad to quad (none where no path crosses)."
puts $summary ""
puts $summary [format "%-30s %-41s  %-29s  %s" "" "whole design" "setup across quads" "hold across quads"]
puts $summary [format "%-6s %-6s %-10s %-5s %9s %10s %9s %10s  %9s %9s %9s  %9s %9s %9s" \
  mode corner clocks wires setup_wns setup_tns hold_wns hold_tns \
  quad_top top_quad quad_quad quad_top top_quad quad_quad]
foreach file [lsort [glob $out_dir/*.summary]] {
  set channel [open $file]
  puts -nonewline $summary [read $channel]
  close $channel
}
close $summary
puts $line
