# -----------------------------------------------------------------------------
# layout_buffers.tcl : cells inserted by the layout, counted by reason
# -----------------------------------------------------------------------------

set buffer_reasons {
  port          "port buffers"
  placement     "timing-driven global placement"
  repair_design "slew, cap and fanout repair at placement"
  tie           "tie cells of repair_design"
  setup         "setup repair"
  clock_tree    "clock tree buffers and inverters"
  macro_input   "macro inputs buffered apart from logic"
  hold          "hold repair"
  eco_slew      "ECO slew buffers"
  other         "other insertions"
}

# -----------------------------------------------------------------------------
# Reason of one cell
# -----------------------------------------------------------------------------

proc stage_rank {stage} {
  if {$stage eq "final"} { return 7 }
  if {[regexp {^(\d+)_} $stage -> rank]} { return [scan $rank %d] }
  error "stage '$stage' is not a flow stage (3_place, 4_cts, ..., final)"
}

# The name alone does not tell the command: setup repair names its buffers
# rebuffer, load_slew or max_length, as global placement and repair_design
# do. The stage at which a cell first appears settles it, and in the placed
# stage so does the cell's number. The layout numbers every inserted cell
# from one counter, carried on from the database it reads, so a number below
# the first port buffer of that stage belongs to global placement.
proc buffer_reason {name type rank port_index} {
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} { return tie }
  if {[regexp {^(input|output)\d+$|^port_buffer\d*$} $name]} { return port }
  if {[string match clkbuf_* $name]} { return clock_tree }
  if {[regexp {^macro_input\d+$} $name]} { return macro_input }
  if {[regexp {^hold\d+$} $name]} { return hold }
  if {[regexp {^slew_buffer\d*$} $name]} { return eco_slew }
  if {![regexp {^(rebuffer|load_slew|max_length|wire)(\d+)$} $name -> kind index]} { return other }
  if {$rank < 3} { return other }
  if {$rank > 3} { return setup }
  if {$port_index eq ""} {
    return [expr {$kind eq "rebuffer" ? "placement" : "repair_design"}]
  }
  if {$index < $port_index} { return placement }
  return [expr {$kind eq "rebuffer" ? "setup" : "repair_design"}]
}

# -----------------------------------------------------------------------------
# Reasons of the loaded design
# -----------------------------------------------------------------------------

proc is_standard_cell {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}}]
}

# Every cell that the layout inserted, with its reason. A cell keeps the
# reason that it took at the stage where it first appeared, from its
# layout_reason property or from the ledger; a new cell takes the reason of
# its name at this stage. With store set the property is written, so that
# the saved database carries it to the later stages.
#
# The layout marks the cells that its commands insert (source TIMING), but a
# cell made by an odb script is not marked. Such a cell still counts when it
# is missing from the baseline: the names of the first database in a table,
# or in a stage the cells that the first stored call found (reason netlist).
proc layout_reasons {stage store {ledger {}} {baseline {}}} {
  set rank [stage_rank $stage]
  set block [ord::get_db_block]
  set first [expr {$store && [odb::dbStringProperty_find $block layout_baseline] eq "NULL"}]
  set reasons [dict create]
  set new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set property [odb::dbStringProperty_find $inst layout_reason]
    if {$property ne "NULL"} {
      if {[$property getValue] ne "netlist"} { dict set reasons $name [$property getValue] }
    } elseif {[dict exists $ledger $name]} {
      dict set reasons $name [dict get $ledger $name]
    } elseif {[$inst getSourceType] eq "TIMING"} {
      lappend new $inst
    } elseif {![is_standard_cell $inst]} {
      continue
    } elseif {$first} {
      odb::dbStringProperty_create $inst layout_reason netlist
    } elseif {$store || ([dict size $baseline] && ![dict exists $baseline $name])} {
      lappend new $inst
    }
  }
  if {$first} { odb::dbStringProperty_create $block layout_baseline $stage }

  set port_index ""
  foreach inst $new {
    if {![regexp {^(?:input|output|port_buffer)(\d+)$} [$inst getName] -> index]} { continue }
    if {$port_index eq "" || $index < $port_index} { set port_index $index }
  }
  foreach inst $new {
    set name [$inst getName]
    set reason [buffer_reason $name [[$inst getMaster] getType] $rank $port_index]
    dict set reasons $name $reason
    if {$store} { odb::dbStringProperty_create $inst layout_reason $reason }
  }
  return $reasons
}

proc reason_counts {reasons} {
  global buffer_reasons
  set counts [dict create]
  foreach key [dict keys $buffer_reasons] { dict set counts $key 0 }
  dict for {name reason} $reasons {
    if {![dict exists $counts $reason]} { set reason other }
    dict incr counts $reason
  }
  return $counts
}

proc standard_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_standard_cell $inst]} { incr count }
  }
  return $count
}

# Name patterns of the cells without a known reason, digits as N
proc other_patterns {reasons} {
  set patterns [dict create]
  dict for {name reason} $reasons {
    if {$reason ne "other"} { continue }
    dict incr patterns [regsub -all {\d+} $name N]
  }
  return $patterns
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------

# Call at the end of every stage from placement on, before the database is
# saved, so that each cell keeps the reason of the stage that inserted it
proc report_layout_buffers {stage path} {
  global buffer_reasons
  set reasons [layout_reasons $stage 1]
  set counts [reason_counts $reasons]
  set lines [list [format "%-14s %8s  %s" reason cells description]]
  foreach {key description} $buffer_reasons {
    lappend lines [format "%-14s %8d  %s" $key [dict get $counts $key] $description]
  }
  lappend lines [format "%-14s %8d  %s" inserted [dict size $reasons] "all cells inserted by the layout"]
  lappend lines [format "%-14s %8d  %s" cells [standard_cell_count] "standard cells, no fillers or taps"]
  dict for {pattern count} [other_patterns $reasons] {
    lappend lines [format "%-14s %8d  %s" other $count $pattern]
  }

  set report [open $path w]
  foreach line $lines {
    puts "buffers $stage: $line"
    puts $report $line
  }
  close $report
}

# -----------------------------------------------------------------------------
# Table of stage databases
# -----------------------------------------------------------------------------

# BUFFER_DBS lists the stage databases in flow order, each named after its
# stage; BUFFER_REPORT, if set, takes a copy of the table
if {[info exists ::env(BUFFER_DBS)]} {
  set stages {}
  set columns [dict create]
  set ledger [dict create]
  set baseline [dict create]
  set previous [dict create]
  set loaded 0

  foreach path $::env(BUFFER_DBS) {
    if {![file exists $path]} { error "missing $path" }
    if {$loaded} { ord::clear }
    read_db $path
    set loaded 1
    set stage [file rootname [file tail $path]]
    if {$stage in $stages} { error "stage $stage is listed twice" }
    lappend stages $stage

    if {![dict size $baseline]} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getSourceType] ne "TIMING"} { dict set baseline [$inst getName] 1 }
      }
    }
    set reasons [layout_reasons $stage 0 $ledger $baseline]
    set column [reason_counts $reasons]
    set added 0
    dict for {name reason} $reasons {
      if {![dict exists $previous $name]} { incr added }
    }
    set removed 0
    dict for {name reason} $previous {
      if {![dict exists $reasons $name]} { incr removed }
    }
    dict set column inserted [dict size $reasons]
    dict set column added $added
    dict set column removed $removed
    dict set column cells [standard_cell_count]
    dict set column patterns [other_patterns $reasons]
    dict set columns $stage $column
    set ledger [dict merge $ledger $reasons]
    set previous $reasons
  }

  set lines {}
  set header [format "%-14s" reason]
  foreach stage $stages { append header [format " %11s" $stage] }
  lappend lines $header
  foreach key [concat [dict keys $buffer_reasons] {inserted added removed cells}] {
    set line [format "%-14s" $key]
    foreach stage $stages { append line [format " %11d" [dict get $columns $stage $key]] }
    lappend lines $line
  }
  foreach stage $stages {
    dict for {pattern count} [dict get $columns $stage patterns] {
      lappend lines "other in $stage: $count $pattern"
    }
  }

  foreach line $lines { puts $line }
  if {[info exists ::env(BUFFER_REPORT)]} {
    set report [open $::env(BUFFER_REPORT) w]
    foreach line $lines { puts $report $line }
    close $report
  }
}
