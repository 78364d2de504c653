source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_edit.odb 7_0_start.sdc
set block [ord::get_db_block]

# nets of the edit
set touched {}
set handle [open $::env(RESULTS_DIR)/7_1_edit.nets]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare: net $name of the edit is not in the database"
  }
  lappend touched $net
}
close $handle

# wire signatures
proc wiring { block } {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    dict set wires [$net getName] [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire getLength]]}]
  }
  return $wires
}
set wires_before [wiring $block]

# The touched nets lose their wires, and the global router routes them alone: in incremental mode it
# reroutes only nets that change, so each is taken off one pin and put back, with dont_touch lifted
# meanwhile.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}
global_route -end_incremental

# detailed route
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/7_2_route_drc.rpt -verbose 1 {*}$route_args

# router, antenna and open checks
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set unrouted [expr {![design_is_routed]}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/7_2_route_antennas.log]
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

# nets with new wires
set touched_names [lmap net $touched {$net getName}]
set moved {}
dict for {name wire} [wiring $block] {
  if {$name in $touched_names} continue
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend moved $name
  }
}
set signal_nets [dict size $wires_before]

# slack on extracted wires
set slacks {}
if {![llength $failures]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/7_2_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/7_2_route.spef
  }
  foreach corner $::env(CORNERS) {
    dict set slacks "setup $corner" [worst_slack -max -scene $corner]
    dict set slacks "hold $corner" [worst_slack -min -scene $corner]
  }
}

# report
set report [open $::env(REPORTS_DIR)/7_2_route.txt w]
puts $report "nets routed again: [expr {[llength $touched] + [llength $moved]}] of $signal_nets signal nets,\
  [llength $touched] of the edit and [llength $moved] moved by the router"
foreach name [lrange $moved 0 49] {
  puts $report "  $name"
}
puts $report "router violations $violations"
puts $report "unrouted nets [expr {$unrouted ? "found" : "none"}]"
puts $report "antenna violations $antennas"
if {[dict size $slacks]} {
  puts $report [format "%-12s %10s" "slack (ps)" extracted]
  dict for {check slack} $slacks {
    puts $report [format "%-12s %10.1f" $check $slack]
  }
}
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/7_2_route.txt]

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/7_2_route-failed.odb
  utl::error FLW 83 "spare: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/7_2_route.odb
