#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# cell_list.tcl : approved and dont-use cell lists from ASAP7 Liberty
# -----------------------------------------------------------------------------

set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/cells"}]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "cell_list: FLOW_HOME is not set"
    exit 1
}
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]

# -----------------------------------------------------------------------------
# Liberty files of the kit's 7.5-track library
# -----------------------------------------------------------------------------
# The SRAM-Vt files hold the bit-cell periphery flavour, and the *_FAKE files
# hold multi-bit flops that have no GDS. Neither is read, so their cells stand
# in neither list and fail the netlist check.

set families {AO INVBUF OA SEQ SIMPLE}
set flavours {RVT LVT SLVT}
set corners  {SS TT FF}

set files {}
foreach corner $corners {
    foreach flavour $flavours {
        foreach family $families {
            set found [glob -nocomplain -directory $lib_dir \
                asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]
            if {![llength $found]} {
                puts stderr "cell_list: no $family $flavour $corner Liberty in $lib_dir"
                exit 1
            }
            foreach file [lsort $found] { lappend files [list $corner $flavour $file] }
        }
    }
}

# -----------------------------------------------------------------------------
# Read cells: input count, output functions, storage
# -----------------------------------------------------------------------------
# Only the lines that matter are kept by grep, so each pin line is followed by
# its own direction and function lines.

proc read_liberty {file} {
    set pattern {^\s*(cell|pin|pg_pin|bus|bundle|ff|latch) \(|^\s*(direction|function|clock_gating_integrated_cell) :}
    set channel [open "| zcat -f [list $file] | grep -E [list $pattern]"]
    set cells {}
    set cell ""
    set pin_kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell \(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell {inputs 0 functions {} storage 0}
            set pin_kind ""
        } elseif {[regexp {^\s*(pin|pg_pin|bus|bundle) \(} $line -> pin_kind]} {
            if {$pin_kind in {bus bundle}} {
                close $channel
                error "$cell in $file has a $pin_kind group, which this script does not read"
            }
        } elseif {[regexp {^\s*(ff|latch) \(} $line]} {
            dict set cells $cell storage 1
        } elseif {[string match "*clock_gating_integrated_cell*" $line]} {
            dict set cells $cell storage 1
        } elseif {$pin_kind eq "pin" && [regexp {direction : (\w+)} $line -> direction]} {
            if {$direction eq "input"} { dict with cells $cell { incr inputs } }
        } elseif {$pin_kind eq "pin" && [regexp {^\s*function : "([^"]*)"} $line -> function]} {
            dict with cells $cell { lappend functions [string map {" " "" "(" "" ")" ""} $function] }
        }
    }
    close $channel
    return $cells
}

set library {}
set corner_cells {}
foreach entry $files {
    lassign $entry corner flavour file
    dict for {cell info} [read_liberty $file] {
        dict set library $cell [dict merge $info [list flavour $flavour]]
        dict lappend corner_cells $corner $cell
    }
}

set reference [lsort -unique [dict get $corner_cells SS]]
foreach corner $corners {
    if {[lsort -unique [dict get $corner_cells $corner]] ne $reference} {
        puts stderr "cell_list: the $corner Liberty names other cells than the SS Liberty"
        exit 1
    }
}

# -----------------------------------------------------------------------------
# Cut rules
# -----------------------------------------------------------------------------
# Buffers and inverters are told by function, so the hold buffers (HB*) and
# clock inverters (CKINVDC*) count with them. The compound inverting gates
# (A2O1A1I, O2A1O1I and the like) count as AOI and OAI.

proc rejections {cell info} {
    if {![regexp {^(.*)x(p?[0-9][0-9p]*)[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $cell -> base drive]} {
        error "cannot read the drive strength of $cell"
    }
    set strength [expr {double([string map {p .} [regsub {^p} $drive {0p}]])}]
    set inputs   [dict get $info inputs]
    set single   [expr {$inputs == 1 && [dict get $info functions] in {A !A}}]
    set reasons  {}

    if {$strength < 1.0 && !$single && $base ni {NAND2 NOR2}} {
        lappend reasons "drive below x1"
    }
    if {[regexp {^(AOI|OAI)[0-9]+$|^[AO][0-9]([AO][0-9])+I$} $base] && $inputs > 4} {
        lappend reasons "AOI or OAI with over four inputs"
    }
    if {[dict get $info flavour] eq "SLVT" && [dict get $info storage]} {
        lappend reasons "SLVT flop, latch or clock gate"
    }
    return $reasons
}

set approved {}
set dont_use {}
set report {}
set rule_counts {}
foreach cell [lsort [dict keys $library]] {
    set info [dict get $library $cell]
    set reasons [rejections $cell $info]
    if {[llength $reasons]} {
        lappend dont_use $cell
        lappend report [format "%-28s %s" $cell [join $reasons ", "]]
        foreach reason $reasons { dict incr rule_counts $reason }
    } else {
        lappend approved $cell
        dict incr rule_counts "approved [dict get $info flavour]"
    }
}

# -----------------------------------------------------------------------------
# Physical cells
# -----------------------------------------------------------------------------
# Taps, fillers and decaps have no Liberty view, so they appear only in the
# cell LEF. They carry no logic and every layout needs them, so the cut rules
# do not apply and they are approved as they stand.

set physical {}
foreach flavour {R L SL} {
    set channel [open [file join $env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {[regexp {^\s*CLASS\s+CORE\s+(SPACER|WELLTAP)\s*;} $line] && ![dict exists $library $macro]} {
            lappend physical $macro
        }
    }
    close $channel
}
if {![llength $physical]} {
    puts stderr "cell_list: no tap or filler cell found in the cell LEF"
    exit 1
}
set approved [lsort [concat $approved $physical]]

# -----------------------------------------------------------------------------
# Write lists
# -----------------------------------------------------------------------------

file mkdir $out_dir
foreach {name items} [list approved.txt $approved dont_use.txt $dont_use physical.txt [lsort $physical] rejected.txt $report] {
    set channel [open [file join $out_dir $name] w]
    puts $channel [join $items \n]
    close $channel
}

puts [format "cell_list: %d Liberty files, %d cells per corner" [llength $files] [llength $reference]]
foreach flavour $flavours {
    set count [expr {[dict exists $rule_counts "approved $flavour"] ? [dict get $rule_counts "approved $flavour"] : 0}]
    puts [format "  approved %-5s %4d" $flavour $count]
}
foreach key [lsort [dict keys $rule_counts]] {
    if {![string match "approved *" $key]} {
        puts [format "  rule: %-34s %4d" $key [dict get $rule_counts $key]]
    }
}
puts [format "  approved physical %4d" [llength $physical]]
puts [format "  approved %d, dont-use %d, written to %s" [llength $approved] [llength $dont_use] $out_dir]
