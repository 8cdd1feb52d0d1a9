# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# -----------------------------------------------------------------------------

source flow/common.tcl
load_stage $results/2_scan.odb
file mkdir $results/reports

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density {*}$place_options

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      if {$next eq "NULL" || [[$input getMTerm] getName] eq "CLK"} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

# Net on a port or an output pin, made if the netlist left it open
proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $term connect $net
  }
  return $net
}

# Cells left driving nothing once a port is moved to its chain: the tie cell
# and buffer that held scan_out at 0. Flops and blocks are never removed.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

# Flops of one clock, split into equal bands from the south, each stitched in
# rows that run east and west in turn
proc stitch_chain {flops clock band bands bit} {
  global scan_in_bus scan_out_bus sync_first_stages scan_row_height

  set by_y [lsort -real -index 2 $flops]
  set count [llength $by_y]
  set first [expr {$band * $count / $bands}]
  set last [expr {($band + 1) * $count / $bands - 1}]
  set rows [dict create]
  foreach flop [lrange $by_y $first $last] {
    dict lappend rows [expr {int([lindex $flop 2] / $scan_row_height)}] $flop
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 1 [dict get $rows $row]]
    if {!$eastward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set eastward [expr {!$eastward}]
  }

  # A chain must not end on the first stage of a synchronizer
  set tail [lindex $order end 0]
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$tail getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
      break
    }
  }

  set in "$scan_in_bus\[$bit\]"
  set net [net_of [[block] findBTerm $in] $in]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
  }
  set out [[block] findBTerm "$scan_out_bus\[$bit\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL"} { remove_dead_drivers $old }
  puts "scan: chain $bit, $clock band $band of $bands, [llength $order] flops"
}

set flops_by_clock [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock [clock_source [$inst findITerm CLK]] \
    [list $inst [to_um $x] [to_um $y]]
}

# The level's own chains take the last bits of the scan bus
set chains {}
set own 0
foreach {clock count} $scan_chains {
  if {$count eq "lanes"} { set count [llength [port_bits ln_tx_valid]] }
  lappend chains $clock $count
  incr own $count
}
set bit [expr {[llength [port_bits $scan_in_bus]] - $own}]
foreach {clock count} $chains {
  if {![dict exists $flops_by_clock $clock]} { error "no scan flops on $clock" }
  for {set band 0} {$band < $count} {incr band} {
    stitch_chain [dict get $flops_by_clock $clock] $clock $band $count $bit
    incr bit
  }
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains $clock]} {
    error "[llength $flops] scan flops on $clock have no chain"
  }
}

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

require_approved $port_buffer
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out the ports that the functional mode holds constant
# (scan_en, test_mode) and the resets, which switch in other modes
foreach bterm [unbuffered_ports] {
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name port_buffer
}

# The port nets are left as they are from here on, so that no repair or ECO
# takes a port's buffer out or puts a cell in front of it
set port_nets {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] in [clock_ports]} { continue }
  lappend port_nets [$net getName]
}
set_dont_touch $port_nets

# The functional mode holds scan_en and test_mode constant, so the timer
# gives their nets no slew, but the sign-off judges them in every mode. At
# 16 lanes they run the whole stack, and the ECO's one buffer after each
# driver left 1.26 ns at quad 3's test_mode pin (run ilkn16-signoff-01), so
# their nets are repaired here with the mode pins freed.
set mode_pins [get_ports {scan_en test_mode}]
unset_case_analysis $mode_pins
repair_design
set_case_analysis 0 $mode_pins

# Setup repair only sizes, buffers and swaps threshold flavours, so that the
# logic stays as synthesized and the placed netlist is proved against the RTL
# with ease. The slack before it is reported, because that shows the paths
# that the RTL must shorten.
set repair_report [open $results/reports/3_place_before_repair.rpt w]
puts $repair_report [format "setup_wns_ps       %8.1f" [sta::worst_slack -max]]
puts $repair_report [format "setup_tns_ps       %8.1f" [sta::total_negative_slack -max]]
close $repair_report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $results/reports/3_place_before_repair.rpt
repair_timing -setup -sequence {size buffer unbuffer vt_swap}

detailed_placement
check_placement
estimate_parasitics -placement

report_layout_buffers 3_place $results/reports/3_place_buffers.rpt
save_stage 3_place
write_verilog $results/3_place.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

stage_report 3_place

# -----------------------------------------------------------------------------
# Routability estimate
# -----------------------------------------------------------------------------

# Global routing runs after the database is saved, so its guides stay out of
# the placed stage. M1 carries only cell pins and rails.
set_routing_layers -signal M2-[lindex $signal_layers 1]
global_route -congestion_report_file $results/reports/3_place_congestion.rpt -allow_congestion -verbose
