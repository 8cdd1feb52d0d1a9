# -----------------------------------------------------------------------------
# csr_answer.tcl : core reset paths into the csr answer registers
# -----------------------------------------------------------------------------

# Arguments from the Makefile
set rtl_dir [lindex $argv 0]
set out_dir [lindex $argv 1]

file mkdir $out_dir
set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7

foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_RVT_SS_nldm_2*.lib*]
}

read_rtl -top csr -ignore_assertions [list $rtl_dir/ilkn_pkg.sv $rtl_dir/sync_2ff.sv \
    $rtl_dir/clock_gate.sv $rtl_dir/csr.sv]

# Registers keep their names, so the answer registers can be found by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design csr

synthesize -period 1000
write_verilog $out_dir/csr.v

# -----------------------------------------------------------------------------
# Reset reach
# -----------------------------------------------------------------------------

# A register takes the reset when rst_n reaches one of its inputs through
# logic alone. The fan-in of a clock pin runs through its clock gate to the
# gate's enable.
proc reset_reaches {pin} {
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[get_full_name $start] eq "rst_n"} {
            return 1
        }
    }
    return 0
}

proc takes_reset {cell} {
    global taken
    set name [get_full_name $cell]
    if {![info exists taken($name)]} {
        set taken($name) 0
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[reset_reaches $pin]} {
                set taken($name) 1
                break
            }
        }
    }
    return $taken($name)
}

# -----------------------------------------------------------------------------
# Answer registers
# -----------------------------------------------------------------------------

set failures 0
set deciders {}
set read_data {}

foreach name {reg_ack reg_error reg_rdata} {
    set cells [get_cells -quiet "${name}\[*\]* ${name}\$*"]
    if {[llength $cells] == 0} {
        puts "ANSWER FAIL no register $name in the netlist"
        incr failures
        continue
    }
    set reached {}

    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set is_clock [get_property $pin is_register_clock]
            if {[reset_reaches $pin]} {
                lappend reached [get_full_name $pin]
            }

            # Flops of the decision, and of the read data
            foreach source [get_fanin -to $pin -startpoints_only -only_cells] {
                if {[lsearch -exact $cells $source] >= 0 || ![takes_reset $source]} {
                    continue
                }
                set source_name [get_full_name $source]
                if {$name eq "reg_rdata" && !$is_clock} {
                    if {[lsearch -exact $read_data $source_name] < 0} {
                        lappend read_data $source_name
                    }
                } elseif {[lsearch -exact $deciders $source_name] < 0} {
                    lappend deciders $source_name
                }
            }
        }
    }

    puts [format "ANSWER %-10s %2d bits, rst_n reaches %2d inputs through logic alone" $name \
              [llength $cells] [llength $reached]]
    if {[llength $reached] > 0} {
        puts "ANSWER FAIL rst_n reaches [join [lrange $reached 0 3] {, }] through logic alone"
        incr failures
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "ANSWER flops that take the reset into the answer: [llength $deciders]"
foreach source [lsort $deciders] {
    puts "ANSWER   $source"
}
puts "ANSWER flops that take the reset into the read data only: [llength $read_data]"

if {[llength $deciders] > 1} {
    puts "ANSWER FAIL [llength $deciders] flops take the core reset into the answer, where one must decide it"
    incr failures
}

if {$failures == 0} {
    puts "ANSWER PASS"
} else {
    puts "ANSWER FAIL $failures findings"
    exit 1
}
