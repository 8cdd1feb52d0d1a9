# -----------------------------------------------------------------------------
# strip_utilization.tcl : utilization of the top's strip east of the quads
# -----------------------------------------------------------------------------

set stage $::env(STAGE)
read_db build/ilkn16_top/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strip from the quads' east edge, halo included, to the core's east edge
set quad_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ilkn16_quad"} {
    set quad_east [expr {max($quad_east, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set strip_area [expr {double([$core xMax] - $quad_east) * ([$core yMax] - [$core yMin])}]

# Standard cells and macros in the strip; fillers, taps and decaps left out
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMin] < $quad_east} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}

puts [format "strip %s: %.2f um wide, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $stage [expr {double([$core xMax] - $quad_east) / $dbu}] \
  [expr {$cells / $dbu / $dbu}] [expr {$macros / $dbu / $dbu}] \
  [expr {100.0 * $cells / ($strip_area - $macros)}]]
