# -----------------------------------------------------------------------------
# floorplan_quad.tcl : lane quad die, macros, pins, taps and grid
# -----------------------------------------------------------------------------

source flow/common.tcl
load_netlist

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

set areas [netlist_areas]
set cell_area [dict get $areas cells]
set macro_area [dict get $areas $deskew_macro]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

# -----------------------------------------------------------------------------
# Deskew macros
# -----------------------------------------------------------------------------

# Lane l's macro goes to row l/2 and column l%2 of the cluster, flush with the
# east edge of the core so that no short row is left beside it
set deskew [macros_of $deskew_macro]
if {[llength $deskew] != 4} {
  error "expected four $deskew_macro instances, found [llength $deskew]"
}
place_macro_cluster $deskew [expr {$die_width - $core_margin}] [expr {$die_height / 2.0}]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

insert_taps

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Lane ports stand in four bands on the west edge and tq_ ports in four groups
# on the east edge, lane 0 at the south; shared ports sit between lanes 1 and 2
set lanes [llength [port_bits ln_tx_valid]]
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

# East edge split by pin count: lanes 0 and 1, shared ports, lanes 2 and 3.
# The shared ports are not kept in one group, because the clock pin stands
# in the middle of their stretch.
set east_order [list [dict get $groups east,0] [dict get $groups east,1] $shared \
                    [dict get $groups east,2] [dict get $groups east,3]]
set total 0
foreach group $east_order { incr total [llength $group] }
set low 0.5
foreach group $east_order {
  set high [expr {$low + ($die_height - 1.0) * [llength $group] / $total}]
  set_io_pin_constraint -region right:$low-$high -pin_names $group
  if {$group ne $shared} {
    set_io_pin_constraint -group -order -pin_names $group
  }
  set low $high
}

place_pin -pin_name $clock_port -layer $pin_layer_hor \
  -location [list $die_width [expr {$die_height / 2.0}]] -force_to_die_boundary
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
