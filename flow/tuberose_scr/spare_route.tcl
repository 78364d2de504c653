source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_edit.odb 7_0_start.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# One extraction serves both corners. The functional constraints are read again on the extracted wires,
# because the port budgets count from the registers' mean clock arrival.
proc time_routed { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach pass {constraints wires} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    if {$pass eq "constraints"} {
      set ::clock_tree_built 1
      read_sdc $::env(FUNCTIONAL_SDC)
      set_propagated_clock [all_clocks]
    }
  }
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks "setup $corner" [worst_slack -max -scene $corner]
    dict set slacks "hold $corner" [worst_slack -min -scene $corner]
  }
  return $slacks
}

proc cells_of { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc nets_of { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc worst_paths { file } {
  file delete $file
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      report_checks -path_delay $kind -scene $corner -group_path_count 5 -format end >> $file
    }
  }
}

# the nets that the edit gave new pins, with their cells
set edited {}
set edited_names {}
set handle [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the edit is not in the database"
  }
  lappend edited $net
  dict set edited_names $name 1
}
close $handle

# The edited nets lose their old wires, and the global router routes them alone: it reroutes only nets
# that change while it is in incremental mode, so each is taken off one pin and put back. Clock nets keep
# their wires, and the router adds the new pins' stubs to them, because routing a whole leaf again moved
# the clock arrivals of its registers by up to 5 ps.
set kept {}
set kept_names {}
set kept_length {}
foreach net $edited {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    lappend kept $net
    dict set kept_names [$net getName] 1
    dict set kept_length [$net getName] [$wire getLength]
    continue
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 73 "[llength $kept] edited clock nets keep their wires"
source $::env(FASTROUTE_TCL)
proc touch_nets { nets } {
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
  }
}
global_route -start_incremental
touch_nets [lmap net $edited {expr {[dict exists $kept_names [$net getName]] ? [continue] : $net}}]
global_route -end_incremental

# repair works on the global route's estimate, and the routed result is extracted at the end
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set slack_before {}
foreach corner $::env(CORNERS) {
  dict set slack_before "setup $corner" [worst_slack -max -scene $corner]
  dict set slack_before "hold $corner" [worst_slack -min -scene $corner]
}
worst_paths $::env(REPORTS_DIR)/7_1_edit_paths.txt
set cells_before [cells_of $block]
set nets_before [nets_of $block]
global_route -start_incremental

# Repair reaches the edited nets and the new cells alone: every cell of release 1.1 keeps its size and
# place, so a slow old driver is buffered rather than resized.
set new_cells {}
set handle [open $::env(ECO_NEW_CELLS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set new_cells $name 1
}
close $handle
proc hold_old { block edited_names new_cells } {
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $edited_names [$net getName]]} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}
proc release_held { held } {
  foreach object $held {
    $object setDoNotTouch 0
  }
}
# New sinks on a clock leaf shift the clock of the flops beside them, so those flops' data and scan
# inputs are open to hold repair too.
# The flops below the edited clock nets, through clock buffers, are found by walking down the tree.
set repair_names $edited_names
set clock_nets $edited
set seen {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match eco_clkbuf* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* $master]} continue
    foreach pin {D SI} {
      set input [[$inst findITerm $pin] getNet]
      if {$input ne "NULL"} {
        dict set repair_names [$input getName] 1
      }
    }
  }
}
set held [hold_old $block $repair_names $new_cells]
utl::info FLW 70 "repair on [llength $edited] edited nets, [expr {[dict size $repair_names] - [llength $edited]}]\
  inputs of flops on edited clock nets and [dict size $new_cells] new cells, [llength $held] nets and cells held"

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
release_held $held

# Only new cells move: the rest is locked while the placer legalizes. The nets of the edit and of the
# repair lose their wires and are routed again.
proc place_and_reroute { block cells_before nets_before edited } {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set cells_after [cells_of $block]
  set changed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      lappend changed $name
    }
  }
  set touched [lmap net $edited {$net getName}]
  dict for {name pins} [nets_of $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  set touched [lmap name $touched {expr {[dict exists $::kept_names $name] ? [continue] : $name}}]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  return $touched
}

proc route_and_check { } {
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -verbose 1 {*}$route_args

  # long new wires can break the antenna rule again
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_3_route_antennas.log]
  set rounds 0
  while {$antennas > 0 && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc.rpt -verbose 1 {*}$route_args
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_3_route_antennas.log]
    incr rounds
  }
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory DRC]
  set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  set unrouted [expr {![design_is_routed]}]
  set failures {}
  if {$violations > 0} {
    lappend failures "$violations router violations"
  }
  if {$unrouted} {
    lappend failures "unrouted nets"
  }
  if {$antennas > 0} {
    lappend failures "$antennas antenna violations"
  }
  return [list $failures "router violations $violations" "unrouted nets [expr {$unrouted ? "found" : "none"}]" \
    "antenna violations $antennas after $rounds rounds of repair"]
}

set rerouted [place_and_reroute $block $cells_before $nets_before $edited]
orfs_write_db $::env(RESULTS_DIR)/7_2_repair.odb
set route_result [route_and_check]
set failures [lindex $route_result 0]

# Misses left on the extracted wires are mended on the routed design in up to two more rounds, on the
# same nets and new cells.
set slack_after {}
set fix_rounds 0
while {![llength $failures]} {
  set slack_after [time_routed $::env(OBJECTS_DIR)/7_3_route.spef]
  set worst [tcl::mathfunc::min {*}[dict values $slack_after]]
  if {$worst >= 0 || $fix_rounds == 2} break
  incr fix_rounds
  utl::info FLW 72 "fix round $fix_rounds on the extracted wires, worst slack [format %.1f $worst] ps"
  dict for {name cell} [cells_of $block] {
    if {![dict exists $cells_before $name]} {
      dict set new_cells $name 1
    }
  }
  foreach name $rerouted {
    dict set repair_names $name 1
  }
  set round_cells [cells_of $block]
  set round_nets [nets_of $block]
  global_route -start_incremental
  set held [hold_old $block $repair_names $new_cells]
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 2
  release_held $held
  set rerouted [lsort -unique [concat $rerouted [place_and_reroute $block $round_cells $round_nets {}]]]
  set route_result [route_and_check]
  set failures [lindex $route_result 0]
}
if {![llength $failures]} {
  worst_paths $::env(REPORTS_DIR)/7_3_route_paths.txt
}

# the fill that the edit took out goes back in every free site
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# changes of the repair against the edited database
set cells_after [cells_of $block]
set counts [dict create added 0 resized 0 removed 0 moved 0]
set fill_cells 0
set kinds {}
set moved_cells {}
dict for {name cell} $cells_after {
  lassign $cell master location orient
  if {![dict exists $cells_before $name] && [[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"} {
    incr fill_cells
    continue
  }
  if {![dict exists $cells_before $name]} {
    dict incr counts added
    dict incr kinds "$master added"
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_orient
  if {$master ne $old_master} {
    dict incr counts resized
    dict incr kinds "$old_master to $master"
  }
  if {$location ne $old_location || $orient ne $old_orient} {
    dict incr counts moved
    lappend moved_cells $name
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
  }
}

# every cell that the change added, for the picture and the record
set handle [open $::env(RESULTS_DIR)/7_3_route.cells w]
foreach name [lsort [concat [dict keys $new_cells] [lmap {name cell} $cells_after {
    expr {![dict exists $cells_before $name] && [[[ord::get_db] findMaster [lindex $cell 0]] getType] ne "CORE_SPACER" ? $name : [continue]}}]]] {
  puts $handle $name
}
close $handle

set report [open $::env(REPORTS_DIR)/7_3_route.txt w]
puts $report [format "repair: %d cells added, %d resized, %d removed, %d moved; %d nets routed again; %d rounds on the extracted wires; %d fill cells" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts removed] [dict get $counts moved] \
  [llength $rerouted] $fix_rounds $fill_cells]
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-52s %4d" $kind [dict get $kinds $kind]]
}
if {[llength $moved_cells]} {
  puts $report "moved: [join $moved_cells { }]"
}
puts $report ""
puts $report [format "%-12s %17s %17s" "slack (ps)" "edited, estimated" "routed, extracted"]
dict for {check slack} $slack_before {
  if {[dict exists $slack_after $check]} {
    set after [dict get $slack_after $check]
    puts $report [format "%-12s %17.1f %17.1f" $check $slack $after]
    if {$after < 0} {
      lappend failures "$check slack [format %.1f $after] ps"
    }
  } else {
    puts $report [format "%-12s %17.1f %17s" $check $slack "not timed"]
  }
}
puts $report ""
puts $report "clock nets that kept their wires, length before and after routing (um)"
dict for {name length} $kept_length {
  set wire [[$block findNet $name] getWire]
  set after [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $report [format "  %-28s %9.2f %9.2f" $name [ord::dbu_to_microns $length] [ord::dbu_to_microns $after]]
  if {$after == 0} {
    lappend failures "clock net $name lost its wire"
  }
}
puts $report ""
foreach line [lrange $route_result 1 end] {
  puts $report $line
}
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/7_3_route.txt]

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/7_3_route-failed.odb
  utl::error FLW 71 "eco: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/7_3_route.odb
