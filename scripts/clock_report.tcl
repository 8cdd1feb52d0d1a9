# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew by sink group
# -----------------------------------------------------------------------------

set scope        $::env(LEVEL)
set corner       $::env(CORNER)
set top_netlist  $::env(TOP_NETLIST)
set quad_netlist $::env(QUAD_NETLIST)
set top_spef     [string map [list @corner@ $corner] $::env(TOP_SPEF)]
set quad_spef    [string map [list @corner@ $corner] $::env(QUAD_SPEF)]
set quad_view    [string map [list @corner@ $corner] $::env(QUAD_VIEW)]
set quads        {u_quad0 u_quad1 u_quad2 u_quad3}

switch $scope {
  ilkn16_quad {
    set design   ilkn16_quad
    set netlists [list $quad_netlist]
    set spefs    [list $quad_spef ""]
    set out_dir  build/ilkn16_quad/reports
  }
  ilkn16_top {
    set design   ilkn16_top
    set netlists [list $top_netlist]
    set spefs    [list $top_spef ""]
    set out_dir  build/ilkn16_top/reports
  }
  flat {
    set design   ilkn16_top
    set netlists [list $quad_netlist $top_netlist]
    set spefs    [list $top_spef ""]
    foreach quad $quads { lappend spefs $quad_spef $quad }
    set out_dir  $::env(TIMING_OUT)
  }
  default { error "LEVEL must be ilkn16_quad, ilkn16_top or flat, not '$scope'" }
}
set sdc constraints/$design.func.sdc

set parasitics [expr {[lindex $spefs 0] eq "" ? "none" : "spef"}]
set inputs [concat $netlists $sdc]
if {$parasitics eq "spef"} { lappend inputs {*}[dict keys $spefs] }
if {$scope eq "ilkn16_top"} { lappend inputs $quad_view }
foreach path $inputs {
  if {$path eq "" || ![file exists $path]} { error "missing input '$path'" }
}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${code}_nldm_2*.lib*]
    if {![llength $found]} { error "no $family $vt Liberty at $corner" }
    lappend libs [lindex [lsort $found] end]
  }
}
lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
if {$scope eq "ilkn16_top"} { lappend libs $quad_view }
foreach lib $libs { read_liberty $lib }

foreach netlist $netlists { read_verilog $netlist }
if {![link_design $design]} { error "$design does not link" }

if {$parasitics eq "spef"} {
  foreach {file path} $spefs {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Group of a sink by its level, or by quad in the flat design
proc owner {pin} {
  global scope
  if {$scope eq "flat" && [regexp {^(u_quad\d+)/} [get_full_name $pin] -> quad]} {
    return $quad
  }
  return ""
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Insertion delay of a sink from the clock's rising edge, midway between its
# early and late arrival, which is the figure that the port budgets count from.
# The clock port has a driving cell, so a propagated arrival is never zero.
proc insertion {pin edge} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      ($early + $late) / 2.0 - $edge <= 0.0} {
    error "[get_full_name $pin] has no propagated clock arrival"
  }
  return [expr {($early + $late) / 2.0 - $edge}]
}

# Sinks by clock, owner (the level itself, or a quad of the flat design) and kind
set groups [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} { error "$name is not propagated" }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} { continue }
    dict lappend groups [list $name [owner $pin] 1 registers] [insertion $pin $edge]
  }
  foreach pin [get_pins -quiet -hierarchical {*/wclk */rclk}] {
    if {$name ni [clock_names $pin]} { continue }
    dict lappend groups [list $name [owner $pin] 2 macros] [insertion $pin $edge]
  }
  if {$scope eq "ilkn16_top"} {
    foreach pin [get_pins -quiet [lmap quad $quads { string cat $quad /core_clk }]] {
      if {$name ni [clock_names $pin]} { continue }
      dict lappend groups [list $name [owner $pin] 3 "quad clock pins"] [insertion $pin $edge]
    }
  }

  set all {}
  dict for {key delays} $groups {
    if {[lindex $key 0] eq $name} { lappend all {*}$delays }
  }
  dict set groups [list $name all 4 sinks] $all

  if {![dict exists $groups [list $name {} 1 registers]]} {
    error "$name reaches no register of $design"
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set report_path $out_dir/clock_$corner.rpt
set report [open $report_path w]
puts $report "Clock tree of $design, [expr {$scope eq "flat" ? "flat with its quads, " : ""}]corner $corner"
puts $report ""
puts $report [format "%-12s %s" Netlists [join $netlists {, }]]
if {$parasitics eq "none"} {
  puts $report [format "%-12s %s" Parasitics "none, wires not timed"]
} else {
  set paths [dict create]
  foreach {file path} $spefs { dict lappend paths $file $path }
  dict for {file path} $paths {
    set where [string trim [join $path {, }] {, }]
    puts $report [format "%-12s %s" Parasitics "$file[expr {$where eq "" ? "" : " on $where"}]"]
  }
}
puts $report [format "%-12s %s" Constraints $sdc]
puts $report ""
puts $report "Insertion delay in ps, midway between early and late arrival of the rising edge;"
puts $report "skew is the largest less the smallest."
puts $report ""
set header [format "%-10s %-8s %-16s %6s %9s %9s %9s %9s" clock level sinks pins min mean max skew]
puts $report $header
puts $report [string repeat - [string length $header]]
# The level's own sinks first, then each quad's, then all together
proc row_order {first second} {
  global quads
  set owners [concat [list ""] $quads all]
  foreach {index kind} {0 ascii 1 owner 2 integer} {
    set a [lindex $first $index]
    set b [lindex $second $index]
    if {$kind eq "owner"} {
      set a [lsearch -exact $owners $a]
      set b [lsearch -exact $owners $b]
      set kind integer
    }
    set order [lsort -$kind [list $a $b]]
    if {$a ne $b} { return [expr {[lindex $order 0] eq $a ? -1 : 1}] }
  }
  return 0
}

foreach key [lsort -command row_order [dict keys $groups]] {
  set delays [dict get $groups $key]
  lassign $key clock owner rank group
  set least [tcl::mathfunc::min {*}$delays]
  set most  [tcl::mathfunc::max {*}$delays]
  set mean  [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set line [format "%-10s %-8s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $clock \
    [expr {$owner eq "" ? "own" : $owner}] $group [llength $delays] \
    $least $mean $most [expr {$most - $least}]]
  puts $report $line
  puts $line
}
close $report
