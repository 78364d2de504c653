read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set insts [$block getInsts]
if {![llength $insts]} {
  error "$::env(LAYOUT_DB) holds no instances"
}

# one line an instance: name, master, area (um2), center (um), placement status
set list [open $::env(CELL_LIST) w]
puts $list "step [file rootname [file tail $::env(LAYOUT_DB)]] instances [llength $insts]"
foreach inst $insts {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $list [format "%s %s %.6f %.3f %.3f %s" [$inst getName] [$master getName] $area $x $y [$inst getPlacementStatus]]
}
close $list
