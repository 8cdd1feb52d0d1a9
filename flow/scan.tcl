# -----------------------------------------------------------------------------
# scan.tcl : swap plain flops for scan flops
# -----------------------------------------------------------------------------

source flow/common.tcl
load_stage $results/1_floorplan.odb

# The kit has no scan flop with an asynchronous reset, so flops with one (the
# reset synchronizers and the AHB slave's start flops) keep their master and
# stay out of the chains. Scan inputs are left open here and stitched by
# location after placement.
set db [ord::get_db]
set scan_enable_net [[[block] findBTerm $scan_enable] getNet]
set swapped [dict create]

foreach inst [[block] getInsts] {
  set plain [[$inst getMaster] getName]
  set twin [scan_twin_of $plain]
  if {$twin eq ""} { continue }
  require_approved $twin

  set name [$inst getName]
  set scan_flop [odb::dbInst_create [block] [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr swapped "$plain -> $twin"
}

set total 0
dict for {pair count} $swapped {
  puts [format "scan: %6d  %s" $count $pair]
  incr total $count
}
puts "scan: $total flops swapped"

global_connect
save_stage 2_scan
