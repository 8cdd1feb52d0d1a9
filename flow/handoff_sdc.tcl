# -----------------------------------------------------------------------------
# handoff_sdc.tcl : standalone constraints of one mode and corner
# -----------------------------------------------------------------------------

source flow/common.tcl

set mode        $::env(MODE)
set step        $::env(STEP)
set project_sdc constraints/$level.$mode.sdc
set work        $results/handoff_sdc
set handoff_sdc $work/$level.$mode.$corner.sdc
set reference   $work/$level.$mode.$corner.ports

read_kit
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Port times
# -----------------------------------------------------------------------------

# Reconvergence credit is turned off, because the project's SDC earns it
# path by path through its register inside the block and no number holds it
proc port_times {} {
  set ::sta_crpr_enabled 0
  set lines {}
  foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
    with_output_to_variable text [list report_arrival -digits 4 [get_ports $port]]
    lappend lines "in  $port $text"
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    with_output_to_variable text [list report_required -digits 4 [get_ports $port]]
    lappend lines "out $port $text"
  }
  set ::sta_crpr_enabled 1
  return [lmap line $lines { regsub -all {\s+} [string trim $line] " " }]
}

# Tokens equal, numbers within 0.01 ps
proc same_times {first second} {
  set first [regexp -all -inline {[^\s:]+} $first]
  set second [regexp -all -inline {[^\s:]+} $second]
  if {[llength $first] != [llength $second]} { return 0 }
  foreach a $first b $second {
    if {[string is double -strict $a] && [string is double -strict $b]} {
      if {abs($a - $b) > 0.01} { return 0 }
    } elseif {$a ne $b} {
      return 0
    }
  }
  return 1
}

# Rising clock arrival, early and late
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin: $text"
  }
  return [list $early $late]
}

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# Each budget of the project's SDC counts from the register whose arrival is
# nearest the mean, late for an input's maximum and an output's minimum and
# early for the other two. The same arrivals are written here as numbers.
if {$step eq "write"} {
  file mkdir $work
  read_sdc $project_sdc
  sta::worst_slack -max

  # Statements, continued lines joined
  set source [open $project_sdc]
  set statements {}
  set statement ""
  foreach line [split [read $source] "\n"] {
    append statement $line "\n"
    if {[string index $line end] eq "\\"} { continue }
    lappend statements $statement
    set statement ""
  }
  close $source

  # Helper calls replaced by numbers
  set offsets [dict create]
  set notes {}
  set body ""
  foreach statement $statements {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $statement]} {
      append body "set_propagated_clock \[all_clocks\]\n"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $statement -> variable clock]} {
      set options [at_mean_arrival $clock]
      if {![dict exists $options -reference_pin]} { error "$clock has no clock tree in $results/final.odb" }
      set pin [get_full_name [dict get $options -reference_pin]]
      lassign [clock_arrival $clock $pin] early late
      set mean [mean_clock_arrival $clock]
      dict set offsets $variable [dict create clock $clock early $early late $late]
      lappend notes [format "#   %-10s %8.3f %8.3f %8.3f  %s" $clock $mean $early $late $pin]
      continue
    }
    if {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(.*)$} $statement \
           -> head direction variable bound value tail]} {
      if {![dict exists $offsets $variable]} { error "\$$variable is not a clock arrival: $statement" }
      set offset [dict get $offsets $variable]
      set late_side [expr {($direction eq "input") == ($bound eq "max")}]
      set arrival [dict get $offset [expr {$late_side ? "late" : "early"}]]
      set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      append body [format "%s-clock %s -%s %.4f %s" $head [dict get $offset clock] $bound $number [string trimleft $tail]]
      continue
    }
    # With scan_en held at 1 the clock gates' test enable is constant, and
    # OpenSTA then passes no rising edge through them and leaves 5,428 of the
    # quad's registers without a clock in shift. The scan flip-flops' enables
    # are held instead, which times the same scan paths.
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $statement]} {
      append body "set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter \"ref_name =~ SDFH*\"\] -filter \"lib_pin_name == SE\"\]\n"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $statement] ||
        [regexp {\{\*\}\$(\w+)} $statement -> variable] && [dict exists $offsets $variable]} {
      error "statement not resolved: $statement"
    }
    append body $statement
  }
  if {![dict size $offsets]} { error "$project_sdc takes no clock arrival" }

  # Hand-off SDC, under a banner of its own
  set sdc [open $handoff_sdc w]
  puts $sdc "# [string repeat - 77]"
  puts $sdc "# [file tail $handoff_sdc] : $level, $mode mode, $corner corner, standalone"
  puts $sdc "# [string repeat - 77]"
  puts $sdc "# Written by flow/handoff_sdc.tcl from $project_sdc, evaluated on"
  puts $sdc "# $results/final.odb and its SPEF. Times are in ps and loads in fF. The"
  puts $sdc "# budgets count from the clock arrival at the register nearest the mean."
  puts $sdc "#"
  puts $sdc [format "#   %-10s %8s %8s %8s  %s" Clock Mean Early Late "Register pin"]
  puts $sdc [join $notes "\n"]
  puts $sdc ""
  puts -nonewline $sdc [string trimleft [regsub {^(\s*#[^\n]*\n)+} $body ""] "\n"]
  close $sdc

  # Port times of the project's SDC
  set channel [open $reference w]
  puts $channel [join [port_times] "\n"]
  close $channel
  puts [format "handoff_sdc: wrote %s, project's worst setup %.1f ps, hold %.1f ps" \
    $handoff_sdc [sta::worst_slack -max] [sta::worst_slack -min]]
  exit 0
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# The written SDC must read back alone, with no warning (the make target reads
# the log between the two marks), and give every port the same times
if {$step eq "check"} {
  puts "handoff_sdc: reading $handoff_sdc"
  read_sdc $handoff_sdc
  puts "handoff_sdc: read $handoff_sdc"

  # Timing is brought up to date first, so that the timer's own notes on the
  # design stay out of the port reports
  sta::worst_slack -max

  set channel [open $reference]
  set expected [split [string trim [read $channel]] "\n"]
  close $channel
  set found [port_times]
  set differ 0
  foreach want $expected have $found {
    # scan_en is held in the project's shift SDC and timed in the copy
    if {$mode eq "shift" && $want eq "in scan_en" && [string match "in scan_en *" $have]} { continue }
    if {![same_times $want $have]} {
      if {$differ < 10} { puts "handoff_sdc: differs\n  project: $want\n  handoff: $have" }
      incr differ
    }
  }
  if {$differ || [llength $expected] != [llength $found] || ![llength $found]} {
    puts "handoff_sdc: FAIL, $differ of [llength $expected] ports differ ([llength $found] timed)"
    exit 1
  }
  puts [format "handoff_sdc: PASS, %d ports with the project's times, worst setup %.1f ps, hold %.1f ps" \
    [llength $found] [sta::worst_slack -max] [sta::worst_slack -min]]
  exit 0
}

error "STEP must be write or check, not $step"
