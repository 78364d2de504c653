set db [ord::get_db]
set tile [$db findMaster scr_tile]
set state_ram [$db findMaster fakeram_256x128]
set chunk_ram [$db findMaster fakeram7_64x256]
set hold_ram [$db findMaster fakeregfile_128x64]
proc master_size { master } {
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size $tile] tile_w tile_h
lassign [master_size $state_ram] state_w state_h
lassign [master_size $chunk_ram] chunk_w chunk_h
lassign [master_size $hold_ram] hold_w hold_h

# spacing rules
set channel 12.0
set edge 4.0
set band_min 120.0
set pin_halo 4.0
set halo 2.0
set tile_halo 2.0
set row_min 14.0
set channel_rows 15.0
set east_io_min 24.0

# outline: smallest 2:1 die on whole rows and sites
# tile x positions step by 0.144 um, so that the tiles' M3 and M5 pins stay on the top's tracks
set row_h 0.27
set pin_step 0.144
set tile_pitch [expr {floor(($tile_w + $channel) / $pin_step) * $pin_step}]
set die_w [expr {max(3 * $tile_pitch + $tile_w + 2 * $edge, 2 * (2 * $tile_h + $band_min + 2 * $edge))}]
set die_h [expr {ceil($die_w / 2 / $row_h) * $row_h}]
set die_w [expr {2 * $die_h}]

# tiles: columns west to east, top row first, bottom row mirrored
set tile_x0 [expr {floor(($die_w - 3 * $tile_pitch - $tile_w) / 2 / $pin_step) * $pin_step}]
set edge_y [expr {floor(($die_h - 2 * $tile_h - $band_min) / 2 / 0.001) * 0.001}]
set band_lo [expr {$edge_y + $tile_h}]
set band_hi [expr {$die_h - $edge_y - $tile_h}]
set band_mid [expr {($band_lo + $band_hi) / 2}]
set tile_y(top) $band_hi
set tile_y(bottom) $edge_y
set channels {}
for {set c 0} {$c < 4} {incr c} {
  set tile_x($c) [expr {$tile_x0 + $c * $tile_pitch}]
  if {$c > 0} {
    lappend channels [list [expr {$tile_x($c) - $tile_pitch + $tile_w}] $tile_x($c)]
  }
}

# band zones from the east edge: east i/o, chunk buffers, neighbor state, hub
set east_io_x [expr {$die_w - $east_io_min}]
set chunk_east_x [expr {$east_io_x - $halo - $chunk_w}]
set chunk_west_x [expr {$chunk_east_x - 2 * $pin_halo - $channel_rows - $chunk_w}]
set chunk_zone_x [expr {$chunk_west_x - $halo}]
set state_pair_w [expr {2 * $state_w}]
set state_pitch [expr {$state_pair_w + 2 * $pin_halo + $channel_rows}]
set state_east_x [expr {$chunk_zone_x - $channel_rows - $pin_halo - $state_pair_w - $state_pitch}]
set hub_hi [expr {$state_east_x - $pin_halo}]
set hold_x [expr {$hub_hi - $channel_rows - $pin_halo - $hold_w}]
set hub_lo [expr {$hold_x - $halo - $channel_rows}]
set state_west_x [expr {$hub_lo - $pin_halo - $state_pair_w - $state_pitch}]
set west_io_hi [expr {$state_west_x - $pin_halo}]

set zones [list \
  west_io 0.0 $west_io_hi \
  state_west $west_io_hi $hub_lo \
  hub $hub_lo [expr {$state_east_x - $pin_halo}] \
  state_east [expr {$state_east_x - $pin_halo}] $chunk_zone_x \
  chunk $chunk_zone_x $east_io_x \
  east_io $east_io_x $die_w]

# memories: lower left corner and orientation, west to east
# R0 faces the pins west, MY faces them east
# Every neighbor-state macro faces the hub, with its own pin channel on that side. Placed back to back
# in pairs, the outer macro of each pair faced away from the hub logic on its pins.
set state_y [expr {$band_mid - $state_h / 2}]
set state_slots {}
set state_west_gap [expr {($hub_lo - $west_io_hi - $halo - 4 * $state_w) / 4}]
for {set k 0} {$k < 4} {incr k} {
  lappend state_slots [list [expr {$west_io_hi + $halo + $k * ($state_w + $state_west_gap)}] $state_y MY]
}
set state_east_lo [expr {$state_east_x - $pin_halo}]
set state_east_gap [expr {($chunk_zone_x - $state_east_lo - $halo - 4 * $state_w) / 4}]
for {set k 0} {$k < 4} {incr k} {
  lappend state_slots [list [expr {$state_east_lo + $state_east_gap + $k * ($state_w + $state_east_gap)}] $state_y R0]
}
# The stacked pair of chunk buffers stands 1.08 um apart, because the lowest pin of the upper one lay
# 48 nm above the lower one's obstruction and its wire broke the M4 spacing.
set stack_gap 1.08
set chunk_slots [list \
  [list $chunk_west_x [expr {$band_mid - $chunk_h - $stack_gap / 2}] MY] \
  [list $chunk_west_x [expr {$band_mid + $stack_gap / 2}] MY] \
  [list $chunk_east_x [expr {$band_mid - $chunk_h / 2}] R0]]
set hold_slots [list [list $hold_x [expr {$band_mid - $hold_h / 2}] MY]]

# bump array at 50 um, centered on the die, vdd where column plus row is even
set bump_pitch 50.0
set bump_x0 [expr {fmod($die_w / 2, $bump_pitch)}]
set bump_y0 [expr {fmod($die_h / 2, $bump_pitch)}]
