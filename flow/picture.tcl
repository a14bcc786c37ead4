# kit views and the final DEF
foreach lef [list $env(KIT_TECH_LEF) $env(KIT_CELL_LEF) {*}$env(KIT_MACRO_LEFS)] { read_lef $lef }
read_def $env(LAYOUT_DEF)
set block [ord::get_db_block]

# supply straps and rails left out, signal layers translucent over the cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set layer_colors {Metal1 #a0a0a040 Metal2 #4080ff60 Metal3 #ff404060 Metal4 #40d04060 Metal5 #ffc02040}
foreach {layer color} $layer_colors {
  gui::set_display_controls "Layers/$layer" color $color
}

proc macro_box {inst} {
  set bbox [[[ord::get_db_block] findInst $inst.u_macro] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox yMin]) / $dbu}] \
    [expr {double([$bbox xMax]) / $dbu}] [expr {double([$bbox yMax]) / $dbu}]]
}

# macros, with their kind below the name where there is room
set macros {
  u_lane0.u_snap {lane 0 snapshot}
  u_lane0.u_wgt {lane 0 weights}
  u_lane1.u_wgt {lane 1 weights}
  u_lane1.u_snap {lane 1 snapshot}
  u_steer {steering}
  u_cal {calibration}
  u_track0 {track 0}
  u_track1 {track 1}
}
foreach {inst name} $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set master [[[$block findInst $inst.u_macro] getMaster] getName]
  set kind [regsub {RM_IHPSG13_(\w+)_(\d+x\d+)_.*} $master {\1 \2}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y1 - $y0 < 100} {
    add_label -position [list $x $y] -anchor center -color white -size 16 "$name, $kind"
  } else {
    add_label -position [list $x [expr {$y + 6}]] -anchor "bottom center" -color white -size 18 $name
    add_label -position [list $x [expr {$y - 6}]] -anchor "top center" -color #c0c0c0 -size 13 $kind
  }
}

# channels, between the macros that bound them
foreach {upper lower name} {
  u_lane0.u_snap u_lane0.u_wgt {lane 0 channel}
  u_lane1.u_wgt u_lane1.u_snap {lane 1 channel}
  u_steer u_cal {weight former and calibrator channel}
  u_track0 u_track1 {sequencer and filter channel}
} {
  lassign [macro_box $upper] x0 y0 x1
  set y1 [lindex [macro_box $lower] 3]
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -anchor center -color black -size 16 $name
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set west [lindex [macro_box u_lane0.u_wgt] 2]
set east [lindex [macro_box u_steer] 0]
add_label -position [list [expr {($west + $east) / 2}] [expr {$height / 2}]] \
  -anchor center -color black -size 16 {central logic}

# spare cells highlighted
set spares [select -type Inst -name spare_* -highlight 0]

# scale, layer colours and die size below the die
gui::add_ruler 0 -80 500 -80 {} scale 1
add_label -position {510 -80} -anchor "left center" -color white -size 14 um
set x 700
foreach {layer color} $layer_colors {
  add_label -position [list $x -80] -anchor "left center" -color [string range $color 0 6] -size 14 $layer
  set x [expr {$x + 150}]
}
add_label -position [list $width -80] -anchor "right center" -color white -size 14 \
  [format {ojai_mpt, die %.1f x %.1f um} $width $height]
add_label -position [list $width -120] -anchor "right center" -color #40ff40 -size 14 \
  "spare cell groups highlighted ($spares cells)"
save_image -area [list -20 -145 [expr {$width + 20}] [expr {$height + 20}]] -width 1200 $env(LAYOUT_PICTURE)

# The small picture names the macros only. Below about 600 pixels across a
# cell row is under a pixel tall and the viewer leaves the standard cells out,
# so it is no narrower.
gui::clear_labels
gui::clear_rulers
foreach {inst name} $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -anchor center -color white -size 10 $name
}
save_image -area [list -20 -20 [expr {$width + 20}] [expr {$height + 20}]] -width 600 $env(LAYOUT_SMALL_PICTURE)
