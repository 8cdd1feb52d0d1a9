# -----------------------------------------------------------------------------
# common.tcl : kit, design loading and shared layout procedures
# -----------------------------------------------------------------------------

set level   $::env(LEVEL)
set results build/$level
source flow/$level.tcl
source scripts/layout_buffers.tcl

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro and block origins on a multiple of the M4 to M7 pitches (48 and 64 nm)
# keep their pins on the routing tracks of the level above
set track_grid 0.192

# Macro pins are on M4, so macros of one cluster lie a whole number of M4
# pitches apart, or the pins of all but the first fall between tracks
set m4_pitch 0.048

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Placement times the slow corner (SS, 0.63 V, 100 C). From the clock tree
# on, the fast corner (FF) is loaded beside it for hold. Block views are
# written for each corner in a session of its own.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc corner_libs {corner} {
  global platform
  set code [dict get {slow SS typical TT fast FF} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set found [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*]
      lappend libs [lindex [lsort $found] end]
    }
  }
  return $libs
}

# Scan twins keep the drive and the threshold flavour of the plain flop
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# The macros have one view, read at every corner; a block's view per corner
# stands in macro_libs under the corner's name
proc read_kit {} {
  global tech_lef cell_lefs macro_lefs macro_libs corners
  read_lef -tech $tech_lef
  foreach lef $cell_lefs { read_lef -library $lef }
  foreach lef $macro_lefs { read_lef -library $lef }
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [corner_libs $corner] [macro_libs_of $corner]] {
      read_liberty {*}$option $lib
    }
  }
}

proc macro_libs_of {corner} {
  global macro_libs
  return [string map [list @corner@ $corner] $macro_libs]
}

proc read_list {path} {
  if {![file exists $path]} {
    error "missing cell list $path"
  }
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend names [lindex $line 0]
  }
  close $channel
  return $names
}

# Every step may add only approved cells, so the rest of the kit is dont-use
proc restrict_cells {} {
  global approved_cells
  set approved_cells [read_list build/cells/approved.txt]
  set approved [dict create]
  foreach name $approved_cells { dict set approved $name 1 }
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![dict exists $approved $name]} { lappend barred $name }
  }
  set_dont_use $barred
  foreach pattern [read_list build/cells/dont_use.txt] {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
  puts "cells: [llength $approved_cells] approved, [llength $barred] barred"
}

proc require_approved {names} {
  global approved_cells
  foreach name $names {
    if {[lsearch -exact $approved_cells $name] < 0} {
      error "$name is needed by the flow but is not on the approved list"
    }
  }
}

proc set_parasitics {} {
  global platform signal_wire_rc
  source $platform/setRC.tcl
  set_wire_rc -signal {*}$signal_wire_rc
  # The kit leaves M8 and M9 without resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_netlist {} {
  global level
  read_kit
  read_verilog build/$level/synth/$level.v
  link_design $level
  read_sdc constraints/$level.func.sdc
  set_parasitics
  restrict_cells
}

# Up to placement a stage is timed in the functional mode alone. From the
# clock tree on, the tree is built and its SDC is read as such, and scan_en
# is left free, so that hold repair also covers the shift paths between scan
# flops, which the functional mode never times. test_mode stays at 0: it
# only switches the reset sources, and freed it times the reset bypass into
# every quad at the core period, a path that no mode has.
proc load_stage {db {timing placed}} {
  global level results
  read_kit
  read_db $db
  if {$timing eq "placed"} {
    read_sdc constraints/$level.func.sdc
  } else {
    read_built_sdc
  }
  set_parasitics
  restrict_cells
}

proc read_built_sdc {} {
  global level results
  set ::clock_tree_built 1
  read_sdc [filtered_sdc constraints/$level.func.sdc $results/flow.sdc {set_case_analysis .*scan_en}]
  set_propagated_clock [all_clocks]

  # Freed, scan_en would be timed at the core period, and into hclk flops
  # under the crossing's bound without clock latency, which left 80 ps of
  # false misses on the AHB slave's scan enables. It switches only in shift,
  # whose period is 5 ns.
  set_max_delay 5000 -from [get_ports scan_en]
}

# Copy of an SDC without the statements that match a pattern
proc filtered_sdc {path copy_path pattern} {
  set source [open $path]
  set copy [open $copy_path w]
  set statement ""
  foreach line [split [read $source] "\n"] {
    append statement $line "\n"
    if {[string index $line end] eq "\\"} { continue }
    if {![regexp "^\\s*$pattern" $statement]} { puts -nonewline $copy $statement }
    set statement ""
  }
  close $source
  close $copy
  return $copy_path
}

# Slack, threshold mix and area of a stage, and its worst paths
proc stage_report {stage} {
  global results report_paths
  set instances 0
  set slvt 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set area [expr {$area + [master_area $master]}]
    if {[$master getType] ne "CORE"} { continue }
    incr instances
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]

  set report [open $results/reports/$stage.rpt w]
  foreach line [list \
      [format "setup_wns_ps       %8.1f" [sta::worst_slack -max]] \
      [format "setup_tns_ps       %8.1f" [sta::total_negative_slack -max]] \
      [format "hold_wns_ps        %8.1f" [sta::worst_slack -min]] \
      [format "hold_tns_ps        %8.1f" [sta::total_negative_slack -min]] \
      [format "instances          %8d"   $instances] \
      [format "slvt_share_pct     %8.1f" [expr {100.0 * $slvt / $instances}]] \
      [format "area_um2           %8.1f" $area] \
      [format "core_area_um2      %8.1f" $core_area] \
      [format "utilization_pct    %8.1f" [expr {100.0 * $area / $core_area}]]] {
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -group_path_count $report_paths -fields {input_pin slew cap fanout} \
    -digits 1 > $results/reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count $report_paths -fields {input_pin slew cap fanout} \
    -digits 1 > $results/reports/${stage}_hold_paths.rpt
  report_checks -path_delay max -group_path_count 3 -digits 1
}

# Slack before a stage's repair, then setup repair by sizing, buffering and
# threshold swaps only, so the logic stays as synthesized, then hold repair
# at every corner loaded
proc repair_stage {stage} {
  global results setup_margin hold_margin
  set report [open $results/reports/${stage}_before_repair.rpt w]
  puts $report [format "setup_wns_ps       %8.1f" [sta::worst_slack -max]]
  puts $report [format "setup_tns_ps       %8.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ps        %8.1f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ps        %8.1f" [sta::total_negative_slack -min]]
  close $report
  repair_timing -setup -sequence {size buffer unbuffer vt_swap} -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# -----------------------------------------------------------------------------
# Database queries
# -----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc scan_twin_of {master_name} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    return ""
  }
  if {![dict exists $scan_twins $base]} { return "" }
  return "[dict get $scan_twins $base]_$flavour"
}

# Areas as they will stand after scan insertion and port buffering: plain
# flops count as their twins, and each signal port adds one buffer
proc netlist_areas {} {
  global port_buffer
  set db [ord::get_db]
  set areas [dict create cells 0.0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set name [$master getName]
      if {![dict exists $areas $name]} { dict set areas $name 0.0 }
      dict set areas $name [expr {[dict get $areas $name] + [master_area $master]}]
      continue
    }
    set twin [scan_twin_of [$master getName]]
    if {$twin ne ""} { set master [$db findMaster $twin] }
    dict set areas cells [expr {[dict get $areas cells] + [master_area $master]}]
  }
  set buffers [expr {[llength [all_port_names]] * [master_area [$db findMaster $port_buffer]]}]
  dict set areas cells [expr {[dict get $areas cells] + $buffers}]
  return $areas
}

# -----------------------------------------------------------------------------
# Floorplan helpers
# -----------------------------------------------------------------------------

# Routing tracks of the kit; M2 has seven tracks in every row
proc make_kit_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  foreach layer {M8 M9} {
    make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  }
}

# Macros in columns and rows, lowest index at the south-west, every macro's
# pins facing west. Each macro keeps a pin-access channel on its west side
# and a halo elsewhere, and the channel is covered by a soft blockage so that
# only buffers are placed in it.
proc place_macro_cluster {names columns east_x center_y} {
  global macro_halo macro_channel track_grid m4_pitch
  set master [[[block] findInst [lindex $names 0]] getMaster]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  set rows [expr {([llength $names] + $columns - 1) / $columns}]
  set column_pitch [snap [expr {$width + $macro_channel + $macro_halo}] $m4_pitch]
  set row_pitch [snap [expr {$height + $macro_halo}] $m4_pitch]
  set x0 [expr {$east_x - $columns * $column_pitch + $macro_channel}]
  set y0 [expr {$center_y - ($rows * $row_pitch - $macro_halo) / 2.0}]
  set x0 [expr {floor($x0 / $track_grid) * $track_grid}]
  set y0 [expr {floor($y0 / $track_grid) * $track_grid}]
  set core [[block] getCoreArea]
  set core_low [to_um [$core yMin]]
  set core_high [to_um [$core yMax]]
  if {$y0 < $core_low} { set y0 [snap $core_low $track_grid] }

  set index 0
  foreach name $names {
    set x [expr {$x0 + ($index % $columns) * $column_pitch}]
    set y [expr {$y0 + ($index / $columns) * $row_pitch}]
    incr index
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    create_blockage -soft -region [list \
      [expr {$x - $macro_channel}] [expr {max($y - $macro_halo, $core_low)}] \
      $x [expr {min($y + $height + $macro_halo, $core_high)}]]
  }
  puts [format "floorplan: %d %s in %d columns of %d, from (%.3f, %.3f)" \
    [llength $names] [$master getName] $columns $rows $x0 $y0]
}

proc insert_taps {} {
  global macro_halo tap_cell tap_distance row_min_width
  require_approved $tap_cell
  tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Bits of one port, lowest first
proc port_bits {port} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} { lappend bits $name }
  }
  return [lsort -dictionary $bits]
}

# Signal ports that switch but do not meet exactly one buffer. Clock ports
# are left out, because the root buffer of the clock tree stands there.
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
  }
  return $names
}

proc unbuffered_ports {} {
  set clock_ports [clock_ports]
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getName] in $clock_ports} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} { continue }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [regexp {^(BUFx|HB[0-9])} [$master getName]]} { continue }
    lappend found $bterm
  }
  return $found
}

proc all_port_names {} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    lappend names [$bterm getName]
  }
  return [lsort -dictionary $names]
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return 0
}
