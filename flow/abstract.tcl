# -----------------------------------------------------------------------------
# abstract.tcl : quad LEF abstract and one corner's timing view
# -----------------------------------------------------------------------------

source flow/common.tcl
read_kit
read_db $results/3_place.odb

# The view is written from an SDC without driving cells, because their delay
# would otherwise be counted into every arc of the view
set sdc $results/views_$corner.sdc
set source [open constraints/$level.func.sdc]
set copy [open $sdc w]
set statement ""
foreach line [split [read $source] "\n"] {
  append statement $line "\n"
  if {[string index $line end] eq "\\"} { continue }
  if {![regexp {^\s*set_driving_cell} $statement]} { puts -nonewline $copy $statement }
  set statement ""
}
close $source
close $copy
read_sdc $sdc
set_parasitics
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

# Both views come from the placed block, before the clock tree and routing
proc mark_estimate {path open close} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts $channel "$open Estimate: the placed $::level (3_place) before clock tree and routing $close"
  puts -nonewline $channel $text
  close $channel
}
if {$corner eq "slow"} {
  mark_estimate $results/$level.lef "#" ""
}
mark_estimate $results/${level}_$corner.lib "/*" "*/"
