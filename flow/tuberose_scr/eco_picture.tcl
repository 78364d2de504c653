foreach file $::env(CELL_LEF) {
  read_lef $file
}
read_def $::env(LAYOUT_DEF)

# placement alone, with the cells that the change added picked out
set handle [open $::env(ECO_CELLS)]
set added [split [string trim [read $handle]] \n]
close $handle
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $added {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  gui::fit
  save_image -resolution 0.2 $::env(PICTURE)
}
gui::show $view false
