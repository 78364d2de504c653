source [file join [file dirname [info script]] outline.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 over a tile holds only the tile's own supply pins, which the core straps would short
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "scr_tile"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# cell rails and band straps up to M7
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# power-only mesh on M8 and M9, eight strap pairs to each bump pitch
set mesh_pitch [expr {$bump_pitch / 8}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch $mesh_pitch \
  -offset [expr {fmod($bump_y0, $mesh_pitch)}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch $mesh_pitch \
  -offset [expr {fmod($bump_x0, $mesh_pitch)}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches at the deck's via spacing, which the default arrays break above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# memories: supply pins on M4 across the whole macro, reached by M5 straps of their own
# M6 over the single-port memories keeps to the core straps, since it is the only layer that crosses them
# east to west
# The halo is short at top and bottom, where two chunk buffers stand 1.06 um apart. With 2 um the two grids
# overlapped there, their straps stopped short, and the outer supply pins of both macros had no via.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {2 0.5 2 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# the two-port memory draws 1.5 mW through 8.36 um, and without M6 straps of its own it had the worst
# drop of the band
define_pdn_grid -name hold -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid hold -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid hold -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid hold -layers {M4 M5}
add_pdn_connect -grid hold -layers {M5 M6}
add_pdn_connect -grid hold -layers {M6 M7} -cut_pitch 0.078

# tiles: supply pins on M7, reached by the M8 mesh
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells scr_tile
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078
