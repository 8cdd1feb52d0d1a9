# -----------------------------------------------------------------------------
# drop_port_buffer.tcl : placed quad with one port buffer taken out
# -----------------------------------------------------------------------------

source flow/common.tcl
read_kit
read_db $results/3_place.odb

# The first input port that meets a buffer is wired straight to its loads
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1} { continue }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUFx* [[$buffer getMaster] getName]]} { continue }
  set loads_net [[$buffer findITerm Y] getNet]
  $port_net setDoNotTouch 0
  foreach iterm [$loads_net getITerms] {
    if {[$iterm getInst] eq $buffer} { continue }
    $iterm disconnect
    $iterm connect $port_net
  }
  puts "drop_port_buffer: [$buffer getName] taken out of [$bterm getName]"
  odb::dbInst_destroy $buffer
  break
}
write_db $results/3_place_bad_ports.odb
