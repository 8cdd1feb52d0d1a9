# -----------------------------------------------------------------------------
# route.tcl : global route, repair, detailed route and fill
# -----------------------------------------------------------------------------

source flow/common.tcl
load_stage $results/4_cts.odb built
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The router writes its congestion report only when an edge is over, so an
# old one is removed first
file delete -force $results/reports/5_route_congestion.rpt

set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_stage 5_route
detailed_placement
check_placement

# An incremental update after the repair left 3 gcell edges over capacity,
# so the repaired netlist is routed globally again from the start
global_route -congestion_report_file $results/reports/5_route_congestion.rpt -verbose

# The kit's LEF carries no antenna rules, so this is expected to find nothing
set antenna_global [check_antennas -report_file $results/reports/5_route_antenna_global.rpt]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# The channel-buffer macros have supply bars 24 nm east of their M4 signal
# pins, and a via on such a pin overhangs it by 11 nm toward the bar, which
# breaks the spacing or shorts. V4 is kept out of a thin strip along their
# pin edge, so each pin is reached by an M4 wire from the west.
set v4 [[[ord::get_db] getTech] findLayer V4]
foreach name $pin_via_keepout_macros {
  foreach inst [macros_of $name] {
    set box [[[block] findInst $inst] getBBox]
    set strip [expr {int([[block] getDbUnitsPerMicron] * $pin_via_keepout)}]
    odb::dbObstruction_create [block] $v4 [expr {[$box xMin] - $strip}] [$box yMin] \
      [expr {[$box xMin] + $strip}] [$box yMax]
  }
}

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $results/reports/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antenna_detailed [check_antennas -report_file $results/reports/5_route_antenna.rpt]
puts "route: antenna violations $antenna_global after global route, $antenna_detailed after detailed route"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

require_approved $filler_cells
filler_placement $filler_cells
global_connect
check_placement

report_layout_buffers 5_route $results/reports/5_route_buffers.rpt
save_stage 5_route
