# Each half of the hub broadcasts the chunk, the neighbor state and the settings to two tile columns,
# an upper and a lower tile each. One buffer a column takes the bit from the hub and drives both tiles of
# that column, so that each bit crosses a macro zone once. Left to repair, every bit split into an upper
# and a lower branch beside the hub register and crossed the zone twice, 372 of the 2,963 wires at the
# neighbor-state zone's worst cut. The buffers and their nets are kept from repair, which would merge
# them back into one tree. The nets are released before the clock tree, so that the later repairs mend
# their slew (up to 0.65 ns against 0.32 when held to the end).
set block [ord::get_db_block]
set broadcast_cell BUFx6f_ASAP7_75t_L

set planned {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set columns [dict create]
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "scr_tile"} {
      incr others
      continue
    }
    if {![regexp {_(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 50 "tile [$inst getName] has no index"
    }
    dict lappend columns [expr {$index % 4}] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[dict size $columns] != 2} continue
  if {[lsort -unique [lmap pins [dict values $columns] {llength $pins}]] ne 2} continue
  lappend planned [list [$net getName] $columns]
}

set buffers 0
foreach entry $planned {
  lassign $entry name columns
  dict for {column pins} $columns {
    set loads [get_pins $pins]
    if {[llength $loads] != [llength $pins]} {
      utl::error FLW 53 "[llength $loads] of the pins $pins found"
    }
    insert_buffer -load_pins $loads -buffer_cell $broadcast_cell \
      -buffer_name broadcast_column -net_name broadcast_column
    incr buffers
  }
}

# The write data of the neighbor state goes to two macros west of the hub and two east of it. One buffer
# a side drives both macros of that side, so that each bit crosses the zone once on its way to the farther
# macro. Repair had split it at the hub register into a branch for each macro.
source [file join [file dirname [info script]] outline.tcl]
set hub_x [ord::microns_to_dbu [expr {($hub_lo + $hub_hi) / 2}]]
set state_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sides [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set side [expr {[lindex [$inst getLocation] 0] < $hub_x ? "west" : "east"}]
    dict lappend sides $side "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  if {[dict size $sides] != 2} continue
  incr state_nets
  dict for {side pins} $sides {
    if {[llength $pins] < 2} continue
    set loads [get_pins $pins]
    if {[llength $loads] != [llength $pins]} {
      utl::error FLW 53 "[llength $loads] of the pins $pins found"
    }
    insert_buffer -load_pins $loads -buffer_cell $broadcast_cell \
      -buffer_name broadcast_column -net_name broadcast_column
    incr buffers
  }
}

# every planned buffer and its net are kept from repair
set kept 0
foreach inst [$block getInsts] {
  if {![string match broadcast_column* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept != $buffers || $buffers == 0} {
  utl::error FLW 51 "$buffers column buffers inserted, $kept found"
}
utl::info FLW 52 "[llength $planned] broadcasts to the tiles and $state_nets to the neighbor state: $buffers buffers"
