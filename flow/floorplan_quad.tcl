# -----------------------------------------------------------------------------
# floorplan_quad.tcl : lane quad die, macros, pins, taps and grid
# -----------------------------------------------------------------------------

source flow/common.tcl
load_netlist

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

set lanes [llength [port_bits ln_tx_valid]]
set deskew [macros_of $deskew_macro]
if {[llength $deskew] != $lanes} {
  error "expected one $deskew_macro per lane ($lanes), found [llength $deskew]"
}
set macro_lib [[ord::get_db] findMaster $deskew_macro]
set macro_height [to_um [$macro_lib getHeight]]

set areas [netlist_areas]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas $deskew_macro]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# A single column keeps each deskew macro in its own lane band, level with
# the lane's logic to the west and its group of tq_ pins to the east, and
# leaves the west of the core whole. The core is stretched to the column's
# height when the aspect limit allows (three lanes need 88.2 um against a
# square core of about 85 um); otherwise they stand in one row.
proc column_height {rows} {
  global macro_height macro_halo track_grid
  return [expr {$rows * ($macro_height + $macro_halo) - $macro_halo + $track_grid}]
}
set columns 1
set south_row 0
set stretched [column_height $lanes]
if {$stretched > $core_height} {
  if {$stretched * $stretched / $core_area <= $max_aspect} {
    set core_height $stretched
  } else {
    set columns $lanes
    set south_row 1
  }
}

set core_height [snap $core_height $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d lanes, cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $lanes $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

# -----------------------------------------------------------------------------
# Deskew macros
# -----------------------------------------------------------------------------

# Lane l's macro goes to column l of the cluster, against the east edge of
# the core so that no short row is left beside it. Four lanes need a column
# of 118.2 um against a square core of 98.3 um. Folded into a two-by-two
# cluster in the middle of the east edge, the macros stood between the lane
# logic and the east pins, every word between them crossed the cluster on
# M6, the only layer that runs east and west over a macro, and 4 gcell edges
# of M6 were left over capacity (run ilkn16-layout-01). They therefore stand
# in one row along the south edge, and the east pins keep above it, so that
# the lane words between the lane logic and the east pins pass clear of the
# macros. The west pins keep the whole edge: squeezed above the row as well,
# they crowded the top's lane buffer band beside quad 3 until its global
# route failed (run ilkn16-route-01).
set macro_center_y [expr {$die_height / 2.0}]
set pin_low 0.5
if {$south_row} {
  set macro_center_y [expr {$core_margin + $macro_height / 2.0}]
  set pin_low [expr {$core_margin + $macro_height + $macro_halo}]
}
place_macro_cluster $deskew $columns [expr {$die_width - $core_margin}] $macro_center_y

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

insert_taps

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Lane ports stand in one band per lane on the west edge and tq_ ports in one
# group per lane on the east edge, lane 0 at the south. The shared ports sit
# near the middle of the east edge, just below the group of lane lanes/2.
set groups [dict create]
set grouped [list $clock_port]
foreach {edge ports} [list west $lane_ports_west east $lane_ports_east] {
  foreach port $ports {
    set bits [port_bits $port]
    set per_lane [expr {[llength $bits] / $lanes}]
    foreach bit $bits {
      dict lappend groups $edge,[expr {[bit_index $bit] / $per_lane}] $bit
      lappend grouped $bit
    }
  }
}
set shared {}
foreach port [all_port_names] {
  if {[lsearch -exact $grouped $port] < 0} { lappend shared $port }
}

set band [expr {$die_height / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [dict get $groups west,$lane]
  set low [expr {$lane * $band + 0.5}]
  set high [expr {($lane + 1) * $band - 0.5}]
  set_io_pin_constraint -region left:$low-$high -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
}

# East edge split by pin count. The shared ports are not kept in one group,
# so that the clock pin can stand in the middle of their stretch.
set east_order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} { lappend east_order $shared }
  lappend east_order [dict get $groups east,$lane]
}
set total 0
foreach group $east_order { incr total [llength $group] }
set low $pin_low
foreach group $east_order {
  set high [expr {$low + ($die_height - 0.5 - $pin_low) * [llength $group] / $total}]
  set_io_pin_constraint -region right:$low-$high -pin_names $group
  if {$group ne $shared} {
    set_io_pin_constraint -group -order -pin_names $group
  } else {
    set clock_y [expr {($low + $high) / 2.0}]
  }
  set low $high
}

place_pin -pin_name $clock_port -layer $pin_layer_hor \
  -location [list $die_width $clock_y] -force_to_die_boundary
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

connect_supplies

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars only 8.36 um long, which the core's M5
# straps at 10.8 um can miss, so each macro gets M5 straps of its own
define_pdn_grid -name deskew -macro -cells $deskew_macro -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid deskew -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid deskew -layers {M4 M5}
add_pdn_connect -grid deskew -layers {M5 M6}

pdngen

save_stage 1_floorplan
