# -----------------------------------------------------------------------------
# check_place.tcl : placed design, constraints, macros and supplies
# -----------------------------------------------------------------------------

source flow/common.tcl

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# Object queries of the SDC are wrapped so that an empty match is counted:
# the timer only warns, and a mistyped name would drop a budget silently.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

read_kit
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
read_db $database
set sdc_files [list constraints/$level.func.sdc constraints/$level.shift.sdc]
if {[info exists ::env(EXTRA_SDC)]} { lappend sdc_files $::env(EXTRA_SDC) }
foreach sdc $sdc_files {
  set before [llength $empty_queries]
  read_sdc $sdc
  verdict [expr {[llength $empty_queries] == $before}] \
    "$sdc: every query matches ([lrange $empty_queries $before end])"
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints, in the functional mode
# -----------------------------------------------------------------------------

read_sdc constraints/$level.func.sdc
set_parasitics
estimate_parasitics -placement
set report $results/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
verdict [expr {$text eq ""}] "no unconstrained endpoint, unclocked register or loop ($report)"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set die [[block] getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set legal [expr {[$inst isFixed] &&
                   [$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                   [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax] &&
                   [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $macros {
    if {$other eq $inst} { continue }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] &&
        [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
      set legal 0
    }
  }
  verdict $legal "[$inst getName] fixed, inside the die, on the grid, overlapping no macro"
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every signal port that switches meets one buffer and nothing else, so
# that no repair has taken a port's buffer out
set unbuffered [lmap bterm [unbuffered_ports] { $bterm getName }]
verdict [expr {[llength $unbuffered] == 0}] \
  "every switching signal port meets one buffer ([llength $unbuffered] do not: [lrange $unbuffered 0 4])"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_supplies] == 0}] \
  "every supply pin on a supply net of its kind ([llength $open_supplies] open: [lrange $open_supplies 0 4])"

foreach net {VDD VSS} {
  verdict [expr {![catch {check_power_grid -net $net} message]}] "$net grid in one piece $message"
}

if {$failures} {
  puts "check_place: $failures failed"
  exit 1
}
puts "check_place: all passed"
