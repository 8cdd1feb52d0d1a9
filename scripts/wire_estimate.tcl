# -----------------------------------------------------------------------------
# wire_estimate.tcl : signal wire estimate from routed long nets
# -----------------------------------------------------------------------------

set rc_file    $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set min_length [expr {[info exists ::env(WIRE_MIN_LENGTH)] ? $::env(WIRE_MIN_LENGTH) : 25.0}]
set layers     {M1 M2 M3 M4 M5 M6 M7}
set band_width 5.0
set band_count 16

# -----------------------------------------------------------------------------
# Kit values
# -----------------------------------------------------------------------------

proc option_value {words name} {
  set index [lsearch -exact $words $name]
  if {$index < 0 || $index + 1 >= [llength $words]} { return "" }
  return [lindex $words [expr {$index + 1}]]
}

if {![file exists $rc_file]} { error "missing $rc_file" }
set layer_rc [dict create]
set kit_signal {}
set channel [open $rc_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set command [lindex $line 0]
  set layer [option_value $line -layer]
  if {$command eq "set_layer_rc" && $layer ne ""} {
    dict set layer_rc $layer [list [option_value $line -resistance] [option_value $line -capacitance]]
  }
  if {$command eq "set_wire_rc" && [lsearch -exact $line -signal] >= 0} {
    set kit_signal [list [option_value $line -resistance] [option_value $line -capacitance]]
  }
}
close $channel
foreach layer $layers {
  if {![dict exists $layer_rc $layer] || "" in [dict get $layer_rc $layer]} {
    error "$rc_file gives no resistance and capacitance for $layer"
  }
}
if {[llength $kit_signal] != 2 || "" in $kit_signal} {
  error "$rc_file gives no set_wire_rc -signal"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

if {[info exists ::env(WIRE_DB)]} {
  if {![file exists $::env(WIRE_DB)]} { error "missing $::env(WIRE_DB)" }
  read_db $::env(WIRE_DB)
  set source $::env(WIRE_DB)
} else {
  set source "current design"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no design loaded and no WIRE_DB given" }
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routed length by layer
# -----------------------------------------------------------------------------

# A segment's box runs past its end points by half the wire width at each
# end, so its centre line is the long side less the short side. Vias and
# patches add no length.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set long_lengths [dict create]
set band_nets [dict create]
set band_lengths [dict create]
set signal_nets 0
set unrouted 0
set long_nets 0

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK ANALOG} || [$net isSpecial]} { continue }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} { incr unrouted }
    continue
  }
  incr signal_nets
  set net_lengths [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} { continue }
    set length [expr {abs([$shape getDX] - [$shape getDY])}]
    dict incr net_lengths [[$shape getTechLayer] getName] $length
  }
  set total 0
  dict for {layer length} $net_lengths { incr total $length }
  set total_um [expr {double($total) / $dbu}]

  set band [expr {min(int($total_um / $band_width), $band_count)}]
  dict incr band_nets $band
  dict for {layer length} $net_lengths { dict incr band_lengths "$band $layer" $length }

  if {$total_um <= $min_length} { continue }
  incr long_nets
  dict for {layer length} $net_lengths { dict incr long_lengths $layer $length }
}
if {$signal_nets == 0} { error "$source has no routed signal nets" }
if {$long_nets == 0} { error "no routed signal net is longer than $min_length um" }
foreach layer [dict keys $long_lengths] {
  if {$layer ni $layers} { error "long nets run on $layer, for which the kit gives no values" }
}

# -----------------------------------------------------------------------------
# Estimate
# -----------------------------------------------------------------------------

# Per-unit values weighted by the length on each layer
proc weighted_rc {lengths} {
  global layer_rc
  set total 0.0
  set resistance 0.0
  set capacitance 0.0
  dict for {layer length} $lengths {
    lassign [dict get $layer_rc $layer] r c
    set total [expr {$total + $length}]
    set resistance [expr {$resistance + $r * $length}]
    set capacitance [expr {$capacitance + $c * $length}]
  }
  if {$total == 0} { return {} }
  return [list [expr {$resistance / $total}] [expr {$capacitance / $total}] $total]
}

lassign [weighted_rc $long_lengths] resistance capacitance long_total
lassign $kit_signal kit_resistance kit_capacitance

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts "wire_estimate: $source"
puts [format "wire_estimate: %d routed signal nets, %d of them over %.1f um, %d unrouted" \
  $signal_nets $long_nets $min_length $unrouted]

puts ""
puts "Length distribution of the routed signal nets"
set header [format "%-12s %8s %10s" "length_um" "nets" "wire_um"]
foreach layer $layers { append header [format " %5s" $layer] }
puts $header
for {set band 0} {$band <= $band_count} {incr band} {
  if {![dict exists $band_nets $band]} { continue }
  set low [expr {$band * $band_width}]
  set label [expr {$band < $band_count ? [format "%g-%g" $low [expr {$low + $band_width}]] : [format ">%g" $low]}]
  set band_total 0
  foreach layer $layers {
    if {[dict exists $band_lengths "$band $layer"]} { incr band_total [dict get $band_lengths "$band $layer"] }
  }
  set line [format "%-12s %8d %10.0f" $label [dict get $band_nets $band] [expr {double($band_total) / $dbu}]]
  foreach layer $layers {
    set length [expr {[dict exists $band_lengths "$band $layer"] ? [dict get $band_lengths "$band $layer"] : 0}]
    append line [format " %5.1f" [expr {$band_total ? 100.0 * $length / $band_total : 0.0}]]
  }
  puts $line
}

puts ""
puts [format "Layer shares of the long nets (over %.1f um, %.0f um of wire)" $min_length [expr {$long_total / $dbu}]]
puts [format "%-6s %10s %8s %12s %12s" layer wire_um share_pct r_kohm_um c_ff_um]
foreach layer $layers {
  set length [expr {[dict exists $long_lengths $layer] ? [dict get $long_lengths $layer] : 0}]
  lassign [dict get $layer_rc $layer] r c
  puts [format "%-6s %10.0f %8.1f %12.4e %12.4e" $layer [expr {double($length) / $dbu}] \
    [expr {100.0 * $length / $long_total}] $r $c]
}

puts ""
puts "Estimate by length threshold"
puts [format "%-12s %8s %12s %12s" over_um nets r_kohm_um c_ff_um]
foreach threshold {0 10 20 30 40 60} {
  set lengths [dict create]
  set nets 0
  dict for {key length} $band_lengths {
    lassign $key band layer
    if {$band * $band_width >= $threshold} { dict incr lengths $layer $length }
  }
  dict for {band count} $band_nets {
    if {$band * $band_width >= $threshold} { incr nets $count }
  }
  lassign [weighted_rc $lengths] r c
  if {$r eq ""} { continue }
  puts [format "%-12g %8d %12.4e %12.4e" $threshold $nets $r $c]
}

puts ""
puts [format "set_wire_rc -signal -resistance %.4e -capacitance %.4e   ;# long nets over %.1f um" \
  $resistance $capacitance $min_length]
puts [format "set_wire_rc -signal -resistance %.4e -capacitance %.4e   ;# kit default" \
  $kit_resistance $kit_capacitance]
puts [format "wire_estimate: resistance %.2f and capacitance %.2f times the kit default" \
  [expr {$resistance / $kit_resistance}] [expr {$capacitance / $kit_capacitance}]]
