# -----------------------------------------------------------------------------
# floorplan_top.tcl : top die, quad stack, macros, pins, taps and grid
# -----------------------------------------------------------------------------

source flow/common.tcl
load_netlist

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# Height from the stacked quads; the top's own logic takes a strip east
# of them, wide enough for its area at the target utilization and for the
# channel-buffer columns beside a band of logic
set quads [macros_of $quad_master]
set chan_buf [macros_of $chan_buf_macro]
if {![llength $quads] || ![llength $chan_buf]} {
  error "no $quad_master or no $chan_buf_macro instance in the netlist"
}
set quad_lib [[ord::get_db] findMaster $quad_master]
set quad_width [to_um [$quad_lib getWidth]]
set quad_height [to_um [$quad_lib getHeight]]
set macro_lib [[ord::get_db] findMaster $chan_buf_macro]
set macro_width [to_um [$macro_lib getWidth]]

# A band of rows west of the quads holds the buffers of the top's lane ports
set quad_x [snap [expr {$core_margin + $lane_buffer_band}] $track_grid]
set quad_y [snap $core_margin $track_grid]
set quad_ys [list $quad_y]
foreach quad [lrange $quads 1 end] {
  lappend quad_ys [snap [expr {[lindex $quad_ys end] + $quad_height + $quad_channel}] $track_grid]
}
set stack_top [expr {[lindex $quad_ys end] + $quad_height}]
set core_height [snap [expr {$stack_top + $quad_y - 2 * $core_margin}] $row_height]

set areas [netlist_areas]
set own_area [expr {[dict get $areas cells] + [dict get $areas $chan_buf_macro]}]
set strip_for_area [expr {$own_area / $core_utilization / $core_height}]
set cluster_width [expr {$chan_buf_columns * ($macro_width + $macro_channel + $macro_halo)}]
set strip_width [expr {max($strip_for_area, $cluster_width + $logic_band)}]

set core_width [snap [expr {$quad_x - $core_margin + $quad_width + $macro_halo + $strip_width}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: own cells %.1f um2, strip %.2f um (area %.2f, cluster %.2f), die %.3f x %.3f um" \
  [dict get $areas cells] $strip_width $strip_for_area $cluster_width $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

# -----------------------------------------------------------------------------
# Quads and channel buffer
# -----------------------------------------------------------------------------

foreach quad $quads y $quad_ys {
  place_macro -macro_name $quad -location [list $quad_x $y] -orientation R0 -exact
}

# The band west of the quads and the channels between them take buffers
# only. Left open, they drew hub registers 60 um west into the channel
# between quads 1 and 2, and the global route overflowed there.
set quad_east [expr {$quad_x + $quad_width}]
create_blockage -soft -region [list $core_margin $core_margin $quad_x [expr {$die_height - $core_margin}]]
foreach y [lrange $quad_ys 1 end] {
  create_blockage -soft -region [list $core_margin [expr {$y - $quad_channel}] $quad_east $y]
}
# The channel buffers stand against the east edge in two columns, one just
# north and one just south of the user pins, which take the middle third of
# that edge. As one cluster of two columns at mid-height they set the strip
# at 40.7 um (the cluster and a band of logic), which made the block 2.83:1,
# and the user pins in front of them were reached across the first column
# on M6 (runs route-03 and ilkn16-place-01).
set macro_height [to_um [$macro_lib getHeight]]
set column_height [expr {2 * $macro_height + $macro_halo}]
set half [expr {[llength $chan_buf] / 2}]
set east_x [expr {$die_width - $core_margin}]
place_macro_cluster [lrange $chan_buf 0 [expr {$half - 1}]] $chan_buf_columns $east_x \
  [expr {$die_height / 3.0 - $macro_halo - $column_height / 2.0}]
place_macro_cluster [lrange $chan_buf $half end] $chan_buf_columns $east_x \
  [expr {2.0 * $die_height / 3.0 + $macro_halo + $column_height / 2.0}]

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

insert_taps

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each lane pin faces the quad pin that it connects to, so the wire runs
# straight through its port buffer in the band of rows
set unmatched {}
foreach port [all_port_names] {
  if {![string match ln_* $port]} { continue }
  set target ""
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $quad_master} { set target $iterm }
  }
  if {$target eq ""} {
    lappend unmatched $port
    continue
  }
  set box [$target getBBox]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name $port -layer $pin_layer_hor -location [list 0 $y] -force_to_die_boundary
}
if {[llength $unmatched]} {
  error "lane ports without a quad pin: [lrange $unmatched 0 9]"
}

place_pin -pin_name $clock_port -layer $pin_layer_hor \
  -location [list $die_width [expr {$die_height / 2.0}]] -force_to_die_boundary

set strip_x $quad_east
foreach {patterns region} [list \
    $user_ports  right:[expr {$die_height / 3.0}]-[expr {2.0 * $die_height / 3.0}] \
    $north_ports top:$strip_x-[expr {$die_width - 1.0}] \
    $south_ports bottom:$strip_x-[expr {$die_width - 1.0}]] {
  set pins {}
  foreach pattern $patterns {
    foreach port [all_port_names] {
      if {[string match $pattern $port] && $port ne $clock_port} { lappend pins $port }
    }
  }
  set_io_pin_constraint -region $region -pin_names $pins
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

connect_supplies

# M8 and M9 cover the whole block. M8 runs parallel to the rails and would
# block a via stack from M9 to every rail beneath it, so thin M5 straps take
# the rails up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Quads: M9 straps down to their M6 supply pins
define_pdn_grid -name quads -macro -cells $quad_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid quads -layers {M6 M9} -cut_pitch $upper_cut_pitch

# Channel-buffer macros: M5 straps on their M4 bars, up to M8
define_pdn_grid -name chan_buf -macro -cells $chan_buf_macro -voltage_domains CORE \
  -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid chan_buf -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid chan_buf -layers {M4 M5}
add_pdn_connect -grid chan_buf -layers {M5 M8} -cut_pitch $upper_cut_pitch

pdngen

save_stage 1_floorplan
