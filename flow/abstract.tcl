# -----------------------------------------------------------------------------
# abstract.tcl : block LEF abstract and one corner's timing view
# -----------------------------------------------------------------------------

source flow/common.tcl
read_kit
read_db $results/final.odb

# The view is written from an SDC without driving cells, because their delay
# would otherwise be counted into every arc of the view
set sdc [filtered_sdc constraints/$level.func.sdc $results/views_$corner.sdc set_driving_cell]

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_parasitics
read_spef $results/final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
