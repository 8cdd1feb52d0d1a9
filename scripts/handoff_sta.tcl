# -----------------------------------------------------------------------------
# handoff_sta.tcl : one hand-off SDC read alone into OpenSTA
# -----------------------------------------------------------------------------

set level  $::env(LEVEL)
set mode   $::env(MODE)
set folder $::env(HANDOFF_LEVEL)
set sdc    [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$folder/$level.$mode.slow.sdc"}]
set kit    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit cells at SS, the newest view of each family
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]] end]
  }
}

# Memories, and the quad as the top's sign-off read it
if {$level eq "ilkn16_quad"} {
  read_liberty $kit/fakeregfile_64x64.lib
} else {
  read_liberty $kit/fakeregfile_128x64.lib
  read_liberty $folder/ilkn16_quad/ilkn16_quad_slow.lib
}

read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef
puts "handoff_sta: reading $sdc"
read_sdc $sdc
puts "handoff_sta: read $sdc"

# The timer prints a warning with the count when any endpoint has no clock
check_setup -unconstrained_endpoints
puts "handoff_sta: checked $sdc"
