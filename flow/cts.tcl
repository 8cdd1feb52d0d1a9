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
# Macro inputs
# -----------------------------------------------------------------------------

# A macro input whose net also feeds logic gets a buffer of its own beside the
# macro before any hold repair, so that the hold cells that the macro's pin
# needs stand on its branch alone. On the shared net, three of them delayed
# the top's worst setup path, from tx_ingress's data register to the framer,
# by 126 ps.
set isolated 0
foreach master_name $hold_isolated_macros {
  require_approved $macro_input_buffer
  foreach inst_name [macros_of $master_name] {
    set inst [[block] findInst $inst_name]
    set west [to_um [expr {[[$inst getBBox] xMin]}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set shared 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne $master_name} {
          set shared 1
        }
      }
      if {!$shared} { continue }
      set pin_y [to_um [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
      insert_buffer -buffer_cell $macro_input_buffer \
        -load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]] \
        -location [list [expr {$west - $macro_input_offset}] $pin_y] -buffer_name macro_input
      incr isolated
    }
  }
}
puts "cts: $isolated macro inputs buffered apart from their nets' logic"
detailed_placement
estimate_parasitics -placement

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
