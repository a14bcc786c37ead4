# a picture of the final layout, drawn by OpenROAD's viewer without a display
foreach lef [list $env(KIT_TECH_LEF) $env(KIT_CELL_LEF) {*}$env(KIT_MACRO_LEFS)] { read_lef $lef }
read_def $env(LAYOUT_DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Fills" visible false
save_image -width 700 $env(LAYOUT_PICTURE)
