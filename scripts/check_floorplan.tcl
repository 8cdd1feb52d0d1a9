# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/$level.tcl
if {[info exists ::env(FLOW_OVERRIDE)]} {
  eval $::env(FLOW_OVERRIDE)
}
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/3_place.odb"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. Placement repair
# may add up to four points over the floorplan's 52%. The top has no target
# of its own, since its strip is as wide as the channel-buffer cluster needs.
# Counts of "lanes" follow the lane ports of the placed design, and a level's
# own chains take the last bits of the scan bus in the order given.
set targets [dict create \
  ilkn16_quad {
    utilization {51 56}  aspect {1.0 1.2}  signal_layers {M1 M6}  supply_pins M6
    chains {core_clk lanes}  macro fakeregfile_64x64  macros lanes
    lane_ports {ln_rx_data ln_rx_valid ln_rx_slip ln_tx_data ln_tx_valid
                tq_tx_word tq_tx_ctrl tq_tx_load tq_rx_rd_en tq_rx_word tq_rx_ctrl
                tq_rx_wr tq_rx_wr_first tq_rx_locked scan_in scan_out}
  } \
  ilkn16_top {
    utilization {}       aspect {2.6 3.4}  signal_layers {M1 M7}  supply_pins M9
    chains {core_clk 4 hclk 1}  macro fakeregfile_128x64  macros 4
    lane_ports {ln_rx_data ln_rx_valid ln_rx_slip ln_tx_data ln_tx_valid}
  }]
set target [dict get $targets $level]

set lanes 0
foreach bterm [$block getBTerms] {
  if {[string match {ln_tx_valid*} [$bterm getName]]} { incr lanes }
}
foreach key {chains macros} {
  dict set target $key [string map [list lanes $lanes] [dict get $target $key]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
lassign [dict get $target aspect] low high
check [expr {$aspect >= $low && $aspect <= $high}] \
  [format "die %.2f x %.2f um, aspect %.2f within %s to %s" $die_width $die_height $aspect $low $high]
if {$level eq "ilkn16_top"} {
  check [expr {$die_height > $die_width}] "die is taller than wide"
}

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] low high
  check [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %s to %s%%" $utilization $low $high]
  check [expr {abs($core_utilization - 0.52) < 1e-6}] "floorplan sized at 52% utilization"
} else {
  puts [format "      utilization %.1f%%, quads included" $utilization]
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  if {[$master getName] eq [dict get $target macro]} {
    lappend macros $inst
  } else {
    lappend blocks $inst
  }
}
check [expr {[llength $macros] == [dict get $target macros]}] \
  "[llength $macros] [dict get $target macro] macros, target [dict get $target macros] ($lanes lanes)"
check [expr {abs($macro_halo - 2.0) < 1e-6 && abs($macro_channel - 6.0) < 1e-6}] \
  "settings keep a 2 um halo and a 6 um pin-access channel"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}

set cells {}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]]} { lappend cells [$inst getBBox] }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 &&
                [um [$box yMin]] < $y2 && [um [$box yMax]] > $y1}]
}

set xs {}
set ys {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  lappend xs $x1
  lappend ys $y1
  check [expr {[$inst getOrient] eq "R0"}] "$name in R0, pins facing west"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
               [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name inside the core"

  set intruders 0
  foreach cell $cells {
    if {[overlaps $cell [expr {$x1 - 2.0}] [expr {$y1 - 2.0}] [expr {$x2 + 2.0}] [expr {$y2 + 2.0}]]} {
      incr intruders
    }
  }
  check [expr {$intruders == 0}] "$name: no cell within its 2 um halo ($intruders found)"

  set covered 0
  foreach area $soft {
    if {[um [$area xMin]] <= $x1 - 6.0 + 0.01 && [um [$area xMax]] >= $x1 - 0.01 &&
        [um [$area yMin]] <= $y1 + 0.01 && [um [$area yMax]] >= $y2 - 0.01} {
      set covered 1
    }
  }
  check $covered "$name: 6 um west channel under a soft blockage"
}

# A cluster fills its columns and rows with no empty row. The quad's deskew
# macros stand in one row along the south edge in lane order from the west,
# with every east pin above them; the channel buffers stand in two columns
# of two against the east edge, beside the user pins' middle third.
set columns [llength [lsort -unique -real $xs]]
set rows [llength [lsort -unique -real $ys]]
check [expr {$columns * $rows >= [llength $macros] && $columns * ($rows - 1) < [llength $macros]}] \
  "macros form a cluster of $columns columns and $rows rows"
if {$level eq "ilkn16_quad"} {
  set row_top 0.0
  set east_end 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [um [$box yMax]])}]
    set east_end [expr {max($east_end, [um [$box xMax]])}]
  }
  check [expr {$rows == 1 && [tcl::mathfunc::min {*}$ys] <= [um [$core yMin]] + 0.2}] \
    "deskew macros in one row along the south edge"
  check [expr {$east_end >= [um [$core xMax]] - $macro_halo - 0.2}] "deskew row against the east edge"
  set by_name [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]]
  set ordered 1
  set previous -1
  foreach pair $by_name {
    set x [um [[[lindex $pair 1] getBBox] xMin]]
    if {$x < $previous} { set ordered 0 }
    set previous $x
  }
  check $ordered "deskew macros in lane order from the west"
  set low_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set box [$bterm getBBox]
    if {[um [$box xMin]] > $die_width / 2.0 && [um [$box yMin]] < $row_top} { incr low_pins }
  }
  check [expr {$low_pins == 0}] "every east pin above the deskew row ($low_pins below)"
} else {
  set south 0
  set north 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $die_height / 3.0} { incr south }
    if {[um [$box yMin]] >= 2.0 * $die_height / 3.0} { incr north }
  }
  check [expr {$columns == 1 && $south == 2 && $north == 2}] \
    "channel buffers in a column of two on each side of the middle third ($south south, $north north)"
  check [expr {[tcl::mathfunc::max {*}$xs] > $die_width * 0.6}] "channel buffers at the east side"
}

# -----------------------------------------------------------------------------
# Quads at the top
# -----------------------------------------------------------------------------

if {$level eq "ilkn16_top"} {
  set named {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "ilkn16_quad"} { lappend named [list [$inst getName] $inst] }
  }
  set stack [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
  check [expr {[llength $stack] == 4}] "four ilkn16_quad blocks"
  set previous ""
  foreach inst $stack {
    set box [$inst getBBox]
    set west [um [expr {[$box xMin] - [$die xMin]}]]
    check [expr {$west <= $core_margin + $lane_buffer_band + 0.2}] \
      [format "[$inst getName] %.2f um from the west die edge, behind the lane buffer band" $west]
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in R0"
    if {$previous ne ""} {
      set channel [um [expr {[$box yMin] - [$previous yMax]}]]
      check [expr {$channel >= 0 && $channel <= 10.0}] \
        [format "[$inst getName] stacked north of the one before, channel %.2f um" $channel]
    } else {
      check [expr {[um [expr {[$box yMin] - [$die yMin]}]] <= 2.0}] "[$inst getName] within 2 um of the south die edge"
    }
    set previous $box
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return none
}

proc pin_y {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$level eq "ilkn16_quad"} {
  set sides {
    ln_* west  tq_* east  scan_* east  test_mode east  core_clk east
  }
} else {
  set sides {
    ln_* west  us_* east  ahb_* north  core_clk east  hclk north
    scan_* south  test_mode south  core_rst_n south  hresetn south
  }
}

set misplaced {}
set bterms {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  lappend bterms $bterm
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  if {[pin_side $bterm] ne $side} { lappend misplaced "$name ([pin_side $bterm])" }
}
check [expr {[llength $misplaced] == 0}] \
  "[llength $bterms] pins on their edges [lrange $misplaced 0 4]"

# Lane order from the south: every pin of lane l lies below every pin of lane
# l+1. A lane port carries 1, 64 or 67 bits of each lane. Shared ports can be
# as wide as the lane count (tq_tx_kind at three lanes), so the lane ports
# are named.
set widths [dict create]
foreach bterm $bterms {
  regexp {^([^\[]*)} [$bterm getName] -> port
  dict incr widths $port
}

proc lane_of {name} {
  global widths lanes target
  if {![regexp {^(.*)\[(\d+)\]$} $name -> port index]} { return -1 }
  if {$port ni [dict get $target lane_ports]} { return -1 }
  set per_lane [expr {[dict get $widths $port] / $lanes}]
  if {[dict get $widths $port] % $lanes || $per_lane ni {1 64 67}} { return -1 }
  return [expr {$index / $per_lane}]
}

foreach edge {west east} {
  set ranges [dict create]
  foreach bterm $bterms {
    set name [$bterm getName]
    if {[pin_side $bterm] ne $edge} { continue }
    if {$level eq "ilkn16_top" && ![string match ln_* $name]} { continue }
    set lane [lane_of $name]
    if {$lane < 0} { continue }
    set y [pin_y $bterm]
    if {[dict exists $ranges $lane]} {
      lassign [dict get $ranges $lane] low high
      dict set ranges $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set ranges $lane [list $y $y]
    }
  }
  if {![dict size $ranges]} { continue }
  set ordered 1
  set found [lsort -integer [dict keys $ranges]]
  foreach lane [lrange $found 1 end] {
    if {[lindex [dict get $ranges $lane] 0] <= [lindex [dict get $ranges [expr {$lane - 1}]] 1]} {
      set ordered 0
    }
  }
  check $ordered "$edge lane pins grouped in lane order from the south ([llength $found] lanes)"
}

if {$level eq "ilkn16_top"} {
  set outside 0
  set user 0
  foreach bterm $bterms {
    set name [$bterm getName]
    if {[string match us_* $name]} {
      incr user
      set y [pin_y $bterm]
      if {$y < $die_height / 3.0 || $y > 2.0 * $die_height / 3.0} { incr outside }
    }
  }
  check [expr {$outside == 0}] "$user user bus pins in the middle third of the east edge"
  set clock [pin_y [$block findBTerm core_clk]]
  check [expr {abs($clock - $die_height / 2.0) < 0.05 * $die_height}] "core_clk at mid-height"

  # Each lane pin beside its own quad
  set astray 0
  foreach bterm $bterms {
    set name [$bterm getName]
    if {![string match ln_* $name]} { continue }
    set box [[lindex $stack [expr {[lane_of $name] / ($lanes / [llength $stack])}]] getBBox]
    set y [pin_y $bterm]
    if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} { incr astray }
  }
  check [expr {$astray == 0}] "lane pins beside their quads ($astray astray)"
}

# -----------------------------------------------------------------------------
# Routing layers and supply pins
# -----------------------------------------------------------------------------

check [expr {$signal_layers eq [dict get $target signal_layers]}] \
  "signal layers $signal_layers, target [dict get $target signal_layers]"
check [expr {$supply_pin_layer eq [dict get $target supply_pins]}] \
  "supply pins on $supply_pin_layer, target [dict get $target supply_pins]"

set top_signal [[[[ord::get_db] getTech] findLayer [lindex [dict get $target signal_layers] 1]] getRoutingLevel]
set high_pins 0
foreach bterm $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { incr high_pins }
    }
  }
}
check [expr {$high_pins == 0}] "no signal pin above [lindex [dict get $target signal_layers] 1]"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq [dict get $target supply_pins]}] "$name pins on $layers"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Source port of a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      if {$net eq "NULL" || [[$input getMTerm] getName] eq "CLK"} { set net [$input getNet] }
    }
  }
  return ""
}

set scan_flops [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[$master isSequential]} {
    incr plain_flops
  }
}
puts "      [dict size $scan_flops] scan flops, $plain_flops other sequential cells"

set bad_enables 0
dict for {name unused} $scan_flops {
  set inst [$block findInst $name]
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne $scan_enable} { incr bad_enables }
}
check [expr {$bad_enables == 0}] "every scan enable driven from $scan_enable ($bad_enables not)"

# Loads of a net, looking through repeaters (one input, one output) that
# port buffering and repair put in
proc repeater_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$inputs == 1 && $output ne ""} { return [$output getNet] }
  return "NULL"
}

proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set next [repeater_output [$iterm getInst]]
    if {$next ne "NULL"} {
      lappend loads {*}[loads_of $next]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

# Bit of each chain: the level's own chains on the last bits of the bus, in
# the order of the target, and below them the quads' bits, lanes per quad each
set bus_width [dict get $widths $scan_in_bus]
set expected {}
foreach {clock count} [dict get $target chains] {
  lappend expected {*}[lrepeat $count $clock]
}
set quad_bits [expr {$bus_width - [llength $expected]}]
set expected [concat [lrepeat $quad_bits quad] $expected]

# Output pin behind a net, looking back through repeaters
proc driver_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [repeater_output [$driver getInst]] eq "NULL"} { return $driver }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Trace each chain from its scan_in port along SI and QN to its scan_out port
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set in [$block findBTerm "$scan_in_bus\[$bit\]"]
  set out [$block findBTerm "$scan_out_bus\[$bit\]"]
  set net [$in getNet]
  set length 0
  set clocks {}
  set last ""
  set broken ""
  set ends 0
  set quad_pins {}
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_of $net] {
      lassign $load kind what
      if {$kind eq "port"} {
        if {$what eq $out} { set ends 1 }
        continue
      }
      if {[[$what getMTerm] getName] eq "SI"} { set next [$what getInst] }
      if {[[[$what getInst] getMaster] getName] eq "ilkn16_quad"} {
        lappend quad_pins "[[$what getInst] getName]/[[$what getMTerm] getName]"
      }
    }
    if {$next eq "" || $ends} { break }
    set name [$next getName]
    if {[dict get $scan_flops $name]} { set broken "loop at $name"; break }
    dict set scan_flops $name 1
    lappend clocks [source_port [[$next findITerm CLK] getNet]]
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }

  if {[lindex $expected $bit] eq "quad"} {
    # A bit that goes straight to a quad is traced inside the quad
    set per_quad [expr {$quad_bits / [llength $stack]}]
    set quad [[lindex $stack [expr {$bit / $per_quad}]] getName]
    set index [expr {$bit % $per_quad}]
    set source [driver_of [$out getNet]]
    if {$source ne ""} {
      set source "[[$source getInst] getName]/[[$source getMTerm] getName]"
    }
    check [expr {$length == 0 && $quad_pins eq [list "$quad/$scan_in_bus\[$index\]"] &&
                 $source eq "$quad/$scan_out_bus\[$index\]"}] \
      "scan bit $bit passes through $quad bit $index (in to [join $quad_pins], out from $source)"
    continue
  }
  set clocks [lsort -unique $clocks]
  check [expr {$length > 0 && $broken eq "" && $ends}] \
    "chain $bit: $length flops from $scan_in_bus\[$bit\] to $scan_out_bus\[$bit\] $broken"
  check [expr {$clocks eq [list [lindex $expected $bit]]}] \
    "chain $bit in one clock domain ($clocks), target [lindex $expected $bit]"
  set bad_end 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last]} { set bad_end 1 }
  }
  check [expr {!$bad_end}] "chain $bit does not end on a synchronizer's first stage"
}

set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} { incr unchained }
}
check [expr {$unchained == 0}] "every scan flop in a chain ($unchained left out)"
check [expr {$quad_bits == ($level eq "ilkn16_top" ? $lanes : 0)}] \
  "$bus_width scan bits, $quad_bits of them to the quads, one per lane"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: $level passed"
