# -----------------------------------------------------------------------------
# finish.tcl : extraction, final views and reports
# -----------------------------------------------------------------------------

source flow/common.tcl
set stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_eco_shift"}]
load_stage $results/$stage.odb built

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit gives one set of extraction rules, so both corners share the
# parasitics and differ by their Liberty
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

report_layout_buffers final $results/reports/final_buffers.rpt
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Reports time the functional mode, as the mode pins are held again
read_sdc constraints/$level.func.sdc
stage_report final
report_clock_skew -digits 1 > $results/reports/final_skew.rpt
report_clock_skew -hold -digits 1 >> $results/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
