# -----------------------------------------------------------------------------
# mutant_synth.tcl : synthesis of a mutated unit for its proof
# -----------------------------------------------------------------------------

set top       [lindex $argv 0]
set out_dir   [lindex $argv 1]
set threads   [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

set kit $::env(FLOW_HOME)/platforms/asap7
foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${family}_RVT_SS_nldm_2*.lib*]] end]
}

# The memory model of a channel buffer macro holds 8,192 bits, and the
# proof needs it as registers in both designs
set_memory_limit 40000

read_rtl -top $top -ignore_assertions $rtl_files
set_design_rules -same_polarity
synthesize -stages $out_dir/stages
write_netlist $out_dir/net.v
