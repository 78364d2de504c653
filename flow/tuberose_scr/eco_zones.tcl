# nets whose horizontal guides cross each given cut of the band, with the number of guide boxes
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lo_y [ord::microns_to_dbu $band_lo]
set hi_y [ord::microns_to_dbu $band_hi]

set horizontal {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend horizontal [$layer getName]
  }
}

set report [open $::env(ZONE_CROSSINGS) w]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getName] ni $horizontal} continue
    set box [$guide getBox]
    if {[$box yMax] <= $lo_y || [$box yMin] >= $hi_y} continue
    foreach cut $::env(ZONE_CUTS) {
      set x [ord::microns_to_dbu $cut]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict incr crossing($cut) [$net getName]
      }
    }
  }
}
if {$guides == 0} {
  error "the database holds no routing guides"
}
foreach cut $::env(ZONE_CUTS) {
  if {![info exists crossing($cut)]} {
    error "no net crosses the band at x = $cut um"
  }
  dict for {name boxes} $crossing($cut) {
    puts $report "cut $cut $boxes $name"
  }
}
close $report
