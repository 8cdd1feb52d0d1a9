# -----------------------------------------------------------------------------
# eco_patch.tcl : LANE_AHEAD cells into the released routed top
# -----------------------------------------------------------------------------

source flow/common.tcl
set released build/$level
set patch    $results/patch.txt
file mkdir $results/reports

read_kit
read_db $released/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
restrict_cells
read_spef $released/final.spef

# Cells and places as released, to count what the ECO changes
set released_cells [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  dict set released_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set top_layer [lindex $signal_layers 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# New cells from the patched netlist
# -----------------------------------------------------------------------------

set db [ord::get_db]
set new_cells {}
set new_flops {}
set clock_references [dict create]

proc patch_net {target} {
  if {[string match old:* $target]} {
    set term [string range $target 4 end]
    set split [string last / $term]
    set inst [[block] findInst [string range $term 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell [string range $term 0 [expr {$split - 1}]]" }
    set net [[$inst findITerm [string range $term [expr {$split + 1}] end]] getNet]
  } elseif {[string match port:* $target]} {
    set net [[[block] findBTerm [string range $target 5 end]] getNet]
  } else {
    set net [[block] findNet $target]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] $target] }
  }
  if {$net eq "NULL"} { error "eco: $target has no net" }
  return $net
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {hypot($ax - $bx, $ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: net [$net getName] has no driver"
}

# A leaf that the layout buffered, such as the synchronized core reset, is
# joined at the net of its buffer tree whose driver is nearest, never at
# the root, which would slow every released load of the tree
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

# The slack of each net of those trees is taken before the new cells load
# them, so that a join is made only where the released paths have room
set channel [open $patch]
set patch_lines [split [read $channel] "\n"]
close $channel
set tree_slack [dict create]
foreach line $patch_lines {
  if {[lindex $line 0] ne "pin" || ![string match old:* [lindex $line 3]]} { continue }
  set root [patch_net [lindex $line 3]]
  if {[dict exists $tree_slack [$root getName]]} { continue }
  foreach net [buffer_tree $root] {
    if {[catch {driver_of $net} driver]} { continue }
    set pin [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    dict set tree_slack [$net getName] [get_property [get_pins $pin] slack_max]
  }
}

foreach line $patch_lines {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  switch [lindex $line 0] {
    cell {
      lassign $line - name master
      set twin [scan_twin_of $master]
      if {$twin ne ""} { set master $twin }
      require_approved $master
      # Bus indices in a register's name are escaped, as in the released cells
      set inst [odb::dbInst_create [block] [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
      if {$twin ne ""} { lappend new_flops $inst }
      lappend new_cells $inst
    }
    pin {
      lassign $line - name pin target
      [[[block] findInst $name] findITerm $pin] connect [patch_net $target]
    }
    clock {
      dict set clock_references [string map {[ \\[ ] \\]} [lindex $line 1]] [lrange $line 2 end]
    }
  }
}
puts "eco: [llength $new_cells] cells from $patch, [llength $new_flops] of them flip-flops"

# -----------------------------------------------------------------------------
# Read data join
# -----------------------------------------------------------------------------

# Each bit of reg_rdata that LANE_AHEAD covers takes the released input ORed
# with the hit flag ANDed with the bit. The flip-flops give QN, so the AND
# is a NOR of the inverted outputs.
set hit_net [[[[block] findInst {u_csr.lane_ahead_hit$_SDFF_PP0_}] findITerm QN] getNet]
for {set bit 0} {$bit < [llength [port_bits ln_rx_valid]]} {incr bit} {
  set lane_net [[[[block] findInst "u_rx_path.u_align.lane_ahead\[$bit\]\$_SDFF_PP0_"] findITerm QN] getNet]
  set data_pin [[[block] findInst "u_csr.reg_rdata\[$bit\]\$_DFFE_PP_"] findITerm D]
  set released_net [$data_pin getNet]

  set term_net [odb::dbNet_create [block] "eco_read_term_${bit}_net"]
  set term [odb::dbInst_create [block] [$db findMaster NOR2xp33_ASAP7_75t_R] "eco_read_term_$bit"]
  [$term findITerm A] connect $hit_net
  [$term findITerm B] connect $lane_net
  [$term findITerm Y] connect $term_net

  set joined_net [odb::dbNet_create [block] "eco_read_join_${bit}_net"]
  set join [odb::dbInst_create [block] [$db findMaster OR2x2_ASAP7_75t_R] "eco_read_join_$bit"]
  [$join findITerm A] connect $released_net
  [$join findITerm B] connect $term_net
  [$join findITerm Y] connect $joined_net
  $data_pin disconnect
  $data_pin connect $joined_net
  lappend new_cells $term $join
}
require_approved {NOR2xp33_ASAP7_75t_R OR2x2_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells that share its nets,
# repeated so that cells fed only by new cells follow them
proc neighbour_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} { continue }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set place [neighbour_mean $inst]
    if {$place eq {}} { continue }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# A new flip-flop takes the clock of the nearest released flip-flop that
# synthesis put on the same clock. Where several new flip-flops share that
# leaf, they get a copy of its buffer on the same parent net, so that the
# released sinks keep their load and the new ones their latency.


set leaf_groups [dict create]
foreach inst $new_flops {
  set nearest ""
  foreach name [dict get $clock_references [$inst getName]] {
    set reference [[block] findInst $name]
    if {$nearest eq "" || [distance $inst $reference] < [distance $inst $nearest]} {
      set nearest $reference
    }
  }
  dict lappend leaf_groups [[[$nearest findITerm CLK] getNet] getName] $inst

  # scan_en reaches the released flip-flops through a buffer tree behind
  # its port buffer, so a new flip-flop takes the enable of its neighbour
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
}

set leaf_limit 24
set clock_copies 0
dict for {leaf_name flops} $leaf_groups {
  set leaf [[block] findNet $leaf_name]
  if {[llength $flops] <= 3} {
    foreach inst $flops { [$inst findITerm CLK] connect $leaf }
    puts "eco: [llength $flops] flip-flops on leaf $leaf_name"
    continue
  }
  set leaf_driver [driver_of $leaf]
  set leaf_buffer [$leaf_driver getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set parent $iterm }
  }
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
  }}} $flops]
  set groups [expr {([llength $sorted] + $leaf_limit - 1) / $leaf_limit}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * [llength $sorted] / $groups}] \
                                [expr {($group + 1) * [llength $sorted] / $groups - 1}]]
    set name "eco_clock_$clock_copies"
    set copy [odb::dbInst_create [block] [$leaf_buffer getMaster] $name]
    [$copy findITerm [[$parent getMTerm] getName]] connect [$parent getNet]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm [[$leaf_driver getMTerm] getName]] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    lappend new_cells $copy
    incr clock_copies
    puts "eco: $name, a copy of [$leaf_buffer getName], drives [llength $members] flip-flops"
  }
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

set locked {}
foreach inst [[block] getInsts] {
  if {![dict exists $released_cells [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# -----------------------------------------------------------------------------
# Leaves in buffer trees
# -----------------------------------------------------------------------------

set trees [dict create]
set moved_leaves 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[string match eco_* [$net getName]]} { continue }
    if {![dict exists $trees [$net getName]]} { dict set trees [$net getName] [buffer_tree $net] }
    set tree [dict get $trees [$net getName]]
    if {[llength $tree] == 1} { continue }
    set best $net
    set best_distance -1
    foreach candidate $tree {
      if {[catch {driver_of $candidate} driver]} { continue }
      if {$candidate ne $net && (![dict exists $tree_slack [$candidate getName]]
          || [dict get $tree_slack [$candidate getName]] < $eco_leaf_slack)} { continue }
      set reach [distance $inst [$driver getInst]]
      if {$best_distance < 0 || $reach < $best_distance} {
        set best $candidate
        set best_distance $reach
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_leaves
    }
  }
}
puts "eco: $moved_leaves new pins joined at a buffer of their leaf's tree"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The new flip-flops form one segment, in nearest-neighbour order, cut into
# the core chain at the released flip-flop nearest to them
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]

set head ""
set head_distance 0
foreach name [dict get $clock_references [[lindex $new_flops 0] getName]] {
  set reference [[block] findInst $name]
  if {[$reference findITerm SI] eq "NULL"} { continue }
  lassign [$reference getLocation] x y
  set reach [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$head eq "" || $reach < $head_distance} {
    set head $reference
    set head_distance $reach
  }
}

set head_net [[$head findITerm QN] getNet]
set tail_pin ""
foreach iterm [$head_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set tail_pin $iterm }
}
set tail_term ""
if {$tail_pin eq ""} {
  foreach bterm [$head_net getBTerms] { set tail_term $bterm }
}

set order {}
set remaining $new_flops
set last $head
while {[llength $remaining]} {
  set best ""
  foreach inst $remaining {
    if {$best eq "" || [distance $last $inst] < [distance $last $best]} { set best $inst }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set last $best
}

set net $head_net
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
}
if {$tail_pin ne ""} {
  $tail_pin disconnect
  $tail_pin connect $net
  puts "eco: segment of [llength $order] flip-flops between [$head getName] and [[$tail_pin getInst] getName]"
} else {
  $tail_term disconnect
  $tail_term connect $net
  puts "eco: segment of [llength $order] flip-flops between [$head getName] and port [$tail_term getName]"
}

# -----------------------------------------------------------------------------
# Sizing and routing of the new logic
# -----------------------------------------------------------------------------

# Synthesis sized the new cells for its fan-out estimate, and they now drive
# wires across the hub. They are repaired twice, on placement parasitics and
# then on the extraction of the routed patch. Each time every released cell
# is held and locked, and so is every net that a released cell drives, so
# that the repair changes only new cells and new nets. Locking also keeps the
# repair from shifting a released neighbour to make room.
proc hold_released {} {
  global released_cells
  set held {}
  foreach inst [[block] getInsts] {
    if {![dict exists $released_cells [$inst getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held [list $inst placement]
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held [list $inst touch]
    }
  }
  foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $released_cells [[$iterm getInst] getName]]} {
        $net setDoNotTouch 1
        lappend held [list $net touch]
        break
      }
    }
  }
  return $held
}

proc release_held {held} {
  foreach item $held {
    lassign $item object kind
    if {$kind eq "placement"} { $object setPlacementStatus PLACED } else { $object setDoNotTouch 0 }
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

# Every net that meets a cell added, resized or moved since the given states
# loses its wires and is routed again: the new nets, the leaves that gain
# loads, the released read data inputs, the cut chain link and the clock
# parents
proc route_changed {before drc_report} {
  global top_layer route_iterations
  set touched [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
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
  puts "eco: [dict size $touched] nets to route"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
  return [dict keys $touched]
}

set held [hold_released]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_patch_setup_margin -sequence {size buffer vt_swap}
detailed_placement
release_held $held
check_placement
set touched_nets [route_changed $released_cells $results/reports/5_patch_drc_1.rpt]

# Two rounds on the extraction of the routed patch: the first repairs on the
# wires of the first route, and the second catches the detours that the
# router took for the first round's changes
foreach round {2 3} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_patch.spef
  foreach corner $corners {
    read_spef -corner $corner $results/5_patch.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set routed [cell_states]
  global_route -start_incremental
  set held [hold_released]
  repair_design
  repair_timing -setup -setup_margin $eco_patch_setup_margin -sequence {size buffer vt_swap}
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_patch_setup_margin
  detailed_placement
  release_held $held
  check_placement
  foreach net [route_changed $routed $results/reports/5_patch_drc_$round.rpt] {
    if {[lsearch -exact $touched_nets $net] < 0} { lappend touched_nets $net }
  }
}

# The router's detours around the new wires slow a few released paths into
# quad 3. They are recovered by swapping combinational cells on each path
# below the margin to the SLVT flavour of the same cell, one at a time from
# the path's start, which keeps every cell in place and every wire as routed,
# since the flavours share one layout. Flip-flops are never SLVT.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_patch.spef
foreach corner $corners {
  read_spef -corner $corner $results/5_patch.spef
}
report_worst_slack -max -digits 1
set threshold_swaps 0
for {set pass 0} {$pass < 40} {incr pass} {
  set ends [find_timing_paths -path_delay max -slack_max $eco_swap_setup_margin -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { break }
  set swap ""
  foreach point [get_property [lindex $ends 0] points] {
    set pin_name [get_full_name [get_property $point pin]]
    set split [string last / $pin_name]
    if {$split < 0} { continue }
    set inst [[block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} { continue }
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] - cell]} { continue }
    if {[lsearch -exact $approved_cells ${cell}_ASAP7_75t_SL] < 0} { continue }
    set swap [list $inst [$db findMaster ${cell}_ASAP7_75t_SL]]
    break
  }
  if {$swap eq ""} { break }
  lassign $swap inst master
  puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
  $inst swapMaster $master
  incr threshold_swaps
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

filler_placement $filler_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

# The released stages repair and finish this database as they did the
# routed one, so it is saved under the routed stage's name
set added 0
set moved 0
set resized 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
  set name [$inst getName]
  if {![dict exists $released_cells $name]} { incr added; continue }
  lassign [dict get $released_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {$location ne [$inst getLocation]} { incr moved }
}
set channel [open $results/reports/eco_patch.rpt w]
foreach line [list \
    [format "cells_added      %6d" $added] \
    [format "cells_resized    %6d" $resized] \
    [format "cells_moved      %6d" $moved] \
    [format "nets_touched     %6d" [llength $touched_nets]] \
    [format "clock_copies     %6d" $clock_copies] \
    [format "threshold_swaps  %6d" $threshold_swaps] \
    [format "scan_segment     %6d" [llength $order]]] {
  puts "eco: $line"
  puts $channel $line
}
close $channel
save_stage 5_route
