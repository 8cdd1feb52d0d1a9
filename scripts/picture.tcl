# -----------------------------------------------------------------------------
# picture.tcl : layout picture of one stage from its DEF
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set stage $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ilkn16_top"} {
  read_lef build/ilkn16_quad/ilkn16_quad.lef
}
set folder [expr {[info exists ::env(PICTURE_FOLDER)] ? $::env(PICTURE_FOLDER) : "build/$level"}]
read_def $folder/$stage.def

# With PICTURE_ONLY (patterns), only the cells that match are drawn, to
# show where an ECO placed its cells. The picture takes the suffix _only.
set suffix ""
if {[info exists ::env(PICTURE_ONLY)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set keep 0
    foreach pattern $::env(PICTURE_ONLY) {
      if {[string match $pattern [$inst getName]]} { set keep 1 }
    }
    if {!$keep} { odb::dbInst_destroy $inst }
  }
  set suffix _only
}
set wires [expr {$suffix eq "" ? "true" : "false"}]

# About 1600 pixels on the long side, margins included, or PICTURE_PIXELS.
# The viewer leaves out cells less than a pixel high, so a row is never drawn
# smaller than that.
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1460}]
set block [ord::get_db_block]
set die [$block getDieArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set resolution [expr {min(max([$die dx], [$die dy]) / double($pixels), $row / 1.02) / [$block getDbUnitsPerMicron]}]

# Supply nets would hide the cells, so they are left out
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  [file normalize $folder/$stage$suffix.png]
