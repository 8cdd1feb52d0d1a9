# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed, extracted database
# -----------------------------------------------------------------------------

source flow/common.tcl
set mode $::env(ECO_MODE)
set from [dict get {func 5_route shift 6_eco_func} $mode]
set stage 6_eco_$mode

# -----------------------------------------------------------------------------
# Modes and corners
# -----------------------------------------------------------------------------

# Both modes are timed in each pass, each at both corners, so that a cell put
# in for one mode is held to the other's constraints. A pass that timed the
# shift mode alone put three hold buffers at the head of a func path of the
# top, which then missed setup by 5.3 ps.
set modes {func shift}
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef -library $lef }
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] [macro_libs_of $corner]] { read_liberty $lib }
}
read_db $results/$from.odb

set ::clock_tree_built 1
foreach scene_mode $modes {
  set_mode $scene_mode
  read_sdc constraints/$level.$scene_mode.sdc
  set_propagated_clock [all_clocks]
}
foreach scene_mode $modes {
  foreach corner $corners {
    define_scene ${scene_mode}_$corner -mode $scene_mode \
      -liberty [concat [corner_libs $corner] [macro_libs_of $corner]]
  }
}
set_parasitics
restrict_cells

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The same rules as the final views, read by every scene, so that the repair
# sees the slacks that the routed design will be signed off with
proc extract_scenes {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_scenes {path label} {
  global modes corners
  set report [open $path w]
  foreach scene_mode $modes {
    foreach corner $corners {
      set scene ${scene_mode}_$corner
      set line [format "%-12s setup_wns_ps %8.1f  hold_wns_ps %8.1f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
      puts "eco $label: $line"
      puts $report $line
    }
  }
  close $report
}

extract_scenes $results/${stage}_before.spef
report_scenes $results/reports/${stage}_before_repair.rpt "[set mode] before"
report_checks -path_delay min -group_path_count 10 -fields {input_pin slew cap fanout} \
  -digits 1 > $results/reports/${stage}_before_hold_paths.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells as routed, so that only new, resized and displaced cells get new wires
set routed [dict create]
foreach inst [[block] getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental
# Hold cells must leave the setup margin in hand in every scene: without it
# three of them stood in series on a shared net at the head of the top's worst
# setup path, which kept 3.9 ps
repair_timing -setup -sequence {size buffer vt_swap} -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# A long wire gets a BUFx4 every wire_buffer_spacing microns on the straight
# line from its driver to the loads given, inserted from the far end back. A
# port buffer returned beside its pin at the top drove 221 um of a scan input
# alone and left 0.577 ns of slew at the far end.
proc repeat_wire {driver loads buffer_cell} {
  global wire_buffer_spacing
  set units [[block] getDbUnitsPerMicron]
  lassign [$driver getLocation] driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach pin $loads {
    lassign [[[block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set distance [expr {hypot($load_x - $driver_x, $load_y - $driver_y) / $units}]
  set count [expr {int(ceil($distance / $wire_buffer_spacing)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {$step / ($count + 1.0)}]
    set x [expr {($driver_x + ($load_x - $driver_x) * $fraction) / $units}]
    set y [expr {($driver_y + ($load_y - $driver_y) * $fraction) / $units}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name wire_buffer]
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return [expr {max($count, 0)}]
}

proc driver_of {net_name} {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  return [[block] findInst [get_full_name [get_cells -of_objects $driver]]]
}

proc distance_to {inst pin} {
  lassign [$inst getLocation] x0 y0
  lassign [[[block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x1 y1
  return [expr {hypot($x1 - $x0, $y1 - $y0) / [[block] getDbUnitsPerMicron]}]
}

# Hold cells are the weakest buffers, and one at the root of a long net broke
# the slew limit (in the quad, a deskew read address shared by two macros
# 60 um apart). Each net over the limit gets a buffer after its driver, or
# repeaters towards its loads beyond the spacing.
# repair_design is not used here, because it also buffered 2,800 nets into
# and over the quads for sharper edges and lost 170 ps of setup at the top.
# The timer leaves the nets of scan_en and test_mode, which each mode holds
# constant, without slews, but the sign-off judges them, and the top's
# test_mode net to the quads was over the limit. The mode pins are freed for
# the check and held again after it.
set slew_buffer BUFx4_ASAP7_75t_R
require_approved $slew_buffer
set_mode $mode
set mode_pins [get_ports {scan_en test_mode}]
set mode_value [dict get {func 0 shift 1} $mode]
unset_case_analysis $mode_pins
if {[info exists eco_slew_limit]} { set_max_transition $eco_slew_limit [current_design] }
report_check_types -max_slew -violators > $results/reports/${stage}_slew.rpt
set_case_analysis $mode_value $mode_pins
set channel [open $results/reports/${stage}_slew.rpt]
set slew_report [read $channel]
close $channel
set slew_nets [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $slew_report] {
  if {[string first / $pin] < 0} {
    puts "eco $mode: port $pin over the slew limit, left to its port buffer"
    continue
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {[[[block] findNet $net] isDoNotTouch]} {
    puts "eco $mode: $pin over the slew limit on a port net, left to its port buffer"
    continue
  }
  dict lappend slew_nets $net $pin
}
set repeaters 0
dict for {net pins} $slew_nets {
  set driver [driver_of $net]
  set far [lmap pin $pins {
    if {[distance_to $driver [get_pins $pin]] <= $wire_buffer_spacing} { continue }
    get_pins $pin
  }]
  if {[llength $far] > 0} {
    incr repeaters [repeat_wire $driver $far $slew_buffer]
  } else {
    insert_buffer -buffer_cell $slew_buffer -net $net -buffer_name slew_buffer
  }
}
puts "eco $mode: [dict size $slew_nets] nets over the slew limit buffered, $repeaters repeaters among them"

# The repairs may move a port's buffer towards its loads, which leaves a long
# port net that no repair may touch: the sign-off read 0.321 ns of slew on
# scan_in[11]'s, whose buffer, a hold cell by then, stood 162 um from the
# pin. A buffer that far goes back beside its pin, as a BUFx4, with
# repeaters on the wire beyond it.
set core [[block] getCoreArea]
set reach [expr {int($port_buffer_reach * [[block] getDbUnitsPerMicron])}]
set returned 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} { continue }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {hypot($x - $pin_x, $y - $pin_y) <= $reach} { continue }
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  replace_cell $buffer $slew_buffer
  incr returned
  set loads [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] \
    -filter "direction == input"]
  incr repeaters [repeat_wire $buffer $loads $slew_buffer]
}
puts "eco $mode: $returned port buffers returned beside their pins, $repeaters repeaters in all"

# Unchanged cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} { continue }
  if {[dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Wires of every net that meets a new, resized or moved cell are taken up
set touched [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco $mode: [dict size $touched] nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route and fill
# -----------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $results/reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_cells
global_connect
check_placement
report_layout_buffers $stage $results/reports/${stage}_buffers.rpt
save_stage $stage

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_scenes $results/${stage}.spef
report_scenes $results/reports/${stage}_scenes.rpt "[set mode] after"
stage_report $stage

# The cells of this pass, and the worst func setup through them
set added {}
foreach inst [[block] getInsts] {
  if {![dict exists $routed [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend added [$inst getName]
  }
}
set report [open $results/reports/${stage}_added.rpt w]
puts $report [format "cells_added        %8d" [llength $added]]
if {[llength $added] > 0} {
  set through [get_pins -of_objects [get_cells $added] -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -through $through -scene func_[lindex $corners 0]]
  if {[llength $paths] > 0} {
    puts $report [format "func_setup_ps      %8.1f" [expr {1e12 * [[lindex $paths 0] slack]}]]
  } else {
    puts $report "func_setup_ps      unconstrained"
  }
}
close $report
puts "eco $mode: [llength $added] cells added"
