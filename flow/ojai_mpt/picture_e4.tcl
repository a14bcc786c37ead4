# kit views and the final DEF of release 2.2
foreach lef [list $env(KIT_TECH_LEF) $env(KIT_CELL_LEF) {*}$env(KIT_MACRO_LEFS)] { read_lef $lef }
read_def $env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply straps and rails left out, signal layers faint, so the change stands out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} { gui::set_display_controls "Layers/$layer" color #80808018 }

proc read_list {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# the changed nets in pink, the used spares in green, each group named
set nets 0
foreach name [read_list $env(LAYOUT_NETS)] {
  if {[$block findNet $name] eq "NULL"} continue
  select -type Net -name $name -highlight 3
  incr nets
}
set groups {}
foreach name [read_list $env(LAYOUT_SPARES)] {
  select -type Inst -name $name -highlight 0
  regexp {^spare_(g[0-9]+)_} $name -> group
  set box [[$block findInst $name] getBBox]
  dict set groups $group [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
dict for {group place} $groups {
  lassign $place x y
  add_label -position [list [expr {$x - 4}] [expr {$y + 6}]] -anchor "bottom right" -color #40ff40 -size 16 $group
}

# macros named
foreach {inst name} {u_steer steering u_cal calibration u_track0 {track 0} u_track1 {track 1}} {
  set box [[$block findInst $inst.u_macro] getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color white -size 18 $name
}

# the passage west of the calibration and track 0 pair
gui::add_ruler 1196 499.44 1196 823.66 {} {} 0
gui::add_ruler 1296 499.44 1296 823.66 {} {} 0
add_label -position {1246 830} -anchor "bottom center" -color white -size 14 passage

set area {1000 40 1900 1180}
add_label -position {1010 60} -anchor "left center" -color white -size 14 \
  "ojai_mpt release 2.2: $nets changed nets (pink), [llength [read_list $env(LAYOUT_SPARES)]] used spares (green)"
gui::add_ruler 1400 80 1500 80 {} scale 1
add_label -position {1510 80} -anchor "left center" -color white -size 14 "100 um"
save_image -area $area -width 1000 $env(LAYOUT_PICTURE)
