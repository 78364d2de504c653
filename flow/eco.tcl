source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# One extraction serves both corners, because the rules hold a single process model. The port budgets
# count from the registers' mean clock arrival, so the functional constraints are read again on the
# extracted wires, and the wires once more after them.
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

proc router_violations { block } {
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    utl::error FLW 50 "the database holds no result of the detailed router"
  }
  return [$markers getMarkerCount]
}

set slack_before [time_routed $::env(OBJECTS_DIR)/5_4_eco_routed.spef]

# fillers would leave no room for new cells
remove_fillers
set cells_before [cells_of $block]
set nets_before [nets_of $block]

# incremental global route around the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the level's own edits on the extracted wires
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  source $::env(ECO_EDITS_TCL)
}

# repair on the extracted wires
repair_design
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that the repair left alone are locked while the placer legalizes the rest, so that only new and
# resized cells move.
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

# changes by kind of cell
set cells_after [cells_of $block]
set changed {}
set counts [dict create added 0 resized 0 removed 0 moved 0]
dict for {name cell} $cells_after {
  lassign $cell master location orient
  if {![dict exists $cells_before $name]} {
    incr kinds($master,added)
    dict incr counts added
    lappend changed $name
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_orient
  if {$master ne $old_master} {
    incr kinds($master,resized_to)
    incr kinds($old_master,resized_from)
    dict incr counts resized
    lappend changed $name
  } elseif {$location ne $old_location || $orient ne $old_orient} {
    dict incr counts moved
    lappend changed $name
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr kinds([lindex $cell 0],removed)
    dict incr counts removed
  }
}

# nets whose pins changed, moved or were resized lose their wires and are routed again
set nets_after [nets_of $block]
set touched {}
dict for {name pins} $nets_after {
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
set changes [expr {[llength $changed] + [dict get $counts removed]}]

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {$changes} {
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
} else {
  puts "eco: the repair changed no cell, so nothing is routed again"
}
set violations [router_violations $block]
set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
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

# a faulty route is not extracted, and the report gives no slack after it
set slack_after {}
if {![llength $failures]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set slack_after [time_routed $::env(OBJECTS_DIR)/5_4_eco.spef]
}

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "== eco on 5_3_fillcell.odb"
if {$changes} {
  puts $report [format "cells: %d added, %d resized, %d removed, %d moved; %d nets routed again" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts removed] [dict get $counts moved] \
    [llength $touched]]
  puts $report ""
  puts $report [format "%-28s %7s %11s %13s %8s" kind added resized_to resized_from removed]
  set masters [lsort -unique [lmap key [array names kinds] {lindex [split $key ,] 0}]]
  foreach master $masters {
    set row {}
    foreach action {added resized_to resized_from removed} {
      lappend row [expr {[info exists kinds($master,$action)] ? $kinds($master,$action) : 0}]
    }
    puts $report [format "%-28s %7d %11d %13d %8d" $master {*}$row]
  }
} else {
  puts $report "cells: the repair changed nothing, and the routed database is passed on as it was"
}
puts $report ""
puts $report [format "%-12s %10s %10s" "slack (ps)" before after]
dict for {check slack} $slack_before {
  if {[dict exists $slack_after $check]} {
    set after [dict get $slack_after $check]
    puts $report [format "%-12s %10.1f %10.1f" $check $slack $after]
    if {$after < 0} {
      lappend failures "$check slack [format %.1f $after] ps"
    }
  } else {
    puts $report [format "%-12s %10.1f %10s" $check $slack "not timed"]
  }
}
puts $report ""
puts $report "router violations $violations"
puts $report "unrouted nets [expr {$unrouted ? "found" : "none"}]"
puts $report "antenna violations $antennas"
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/5_4_eco.txt]

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  utl::error FLW 51 "eco: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
