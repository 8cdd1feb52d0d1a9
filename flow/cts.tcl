# -----------------------------------------------------------------------------
# cts.tcl : clock trees, then setup and hold repair
# -----------------------------------------------------------------------------

source flow/common.tcl
load_stage $results/3_place.odb
file mkdir $results/reports

# The kit's estimate for clock wires is 51 ohm/um, nearly three times the
# M5 on which the trunks are routed, so trees came out deeper than needed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Clock cells are LVT, never SLVT, and the same cells drive every level
require_approved [concat $clock_root_buffer $clock_buffers]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

estimate_parasitics -placement

# Port budgets count from the mean register arrival, which the SDC reads from
# the tree once it is built. scan_en is freed, as every later stage has it
# (load_stage).
unset_case_analysis [get_ports scan_en]
read_built_sdc

report_clock_skew -digits 1 > $results/reports/4_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $results/reports/4_cts_skew.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_stage 4_cts
detailed_placement
check_placement
estimate_parasitics -placement
report_layout_buffers 4_cts $results/reports/4_cts_buffers.rpt
save_stage 4_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

stage_report 4_cts
