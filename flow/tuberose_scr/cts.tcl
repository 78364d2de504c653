# The port delays count from the mean clock arrival at the registers, which the constraints can find only
# once the tree stands, so they are read again before repair. The flow's own SDC_FILE is unset in this step.
set ::clock_tree_built 1

# Clock buffers whose loads all stand in one fence join it, from the leaves up, and are legalized again
# inside it. The tree builder places them amid their loads, and legalization had moved them beyond the
# fence's edge.
set block [ord::get_db_block]
set fenced 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![string match clkbuf* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set regions [lsort -unique [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [[$iterm getInst] getRegion] : [continue]}
    }]]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $inst
      incr fenced
      set changed 1
    }
  }
}
utl::info FLW 46 "$fenced clock buffers joined the fences of their loads"
detailed_placement
read_sdc $::env(FUNCTIONAL_SDC)
source flow/scan_free.tcl
estimate_parasitics -placement

# Clock gates with a slow edge on their branch are sized up, twice at most. The tree builder balances
# with the smallest gate, which drove a long branch with up to 90 ps of slew and left those registers
# up to 45 ps after the mean.
set resized 0
foreach size {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R} {
  foreach cell [get_cells *] {
    if {![string match ICG* [get_property $cell ref_name]] || [string match u_tile_clock_gate* [get_full_name $cell]]} {
      continue
    }
    set gated [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $gated slew_max] > 40 && [get_property $cell ref_name] ne $size} {
      replace_cell $cell $size
      incr resized
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 48 "$resized clock gates sized up for their branch's slew"


repair_timing_helper
detailed_placement
check_placement -verbose
