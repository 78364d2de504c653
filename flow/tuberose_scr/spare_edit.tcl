source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source [file join [file dirname [info script]] spare_restitch.tcl]
source flow/spare_cells.tcl
set block [ord::get_db_block]
set corners $::env(CORNERS)
set report [open $::env(REPORTS_DIR)/7_1_edit.txt w]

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
set nets_before [nets_of $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# clock arrivals of the start on estimated wires
estimate_parasitics -placement
set registers [spare::find_registers]
set arrivals_start [spare::arrivals $registers $corners]
set slack_start [spare::slacks $corners]

remove_fillers

# capture fix, as the reset controller's patch
set first_stage [$block findInst {u_reset_ctrl.u_sync.meta$_DFF_P_}]
if {$first_stage eq "NULL"} {
  utl::error FLW 90 "spare edit: no first stage of the core reset synchronizer"
}

# The registers that rst_n reaches through the reset bypass held capture by under a picosecond, and any
# clock change around them turns that negative. A buffer ahead of the bypass inputs delays every capture
# path from rst_n, while the function mode, where the bypass is deselected, keeps its bound with room.
set reset_net [[$first_stage findITerm D] getNet]
set bypass_pins [lmap iterm [$reset_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $first_stage ? $iterm : [continue]}
}]
if {![llength $bypass_pins]} {
  utl::error FLW 93 "spare edit: [$reset_net getName] reaches no reset bypass"
}
# the reset net and its cells are held from repair, so the hold is lifted for the edit alone
set held_net [$reset_net isDoNotTouch]
$reset_net setDoNotTouch 0
set bypass_delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_BYPASS_DELAY)] eco_capture_delay]
set bypass_net [odb::dbNet_create $block eco_capture_bypass]
[$bypass_delay findITerm A] connect $reset_net
[$bypass_delay findITerm Y] connect $bypass_net
foreach iterm $bypass_pins {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $bypass_net
  $inst setDoNotTouch $held_inst
}
$reset_net setDoNotTouch $held_net
$bypass_net setDoNotTouch $held_net
$bypass_delay setDoNotTouch $held_net
set near [[lindex $bypass_pins 0] getInst]
$bypass_delay setOrient [$near getOrient]
$bypass_delay setLocation {*}[$near getLocation]
$bypass_delay setPlacementStatus PLACED
spare::legalize [list $bypass_delay]
global_connect
puts $report "capture: [$bypass_delay getName] ($::env(SPARE_BYPASS_DELAY)) ahead of\
  [join [lmap iterm $bypass_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

# The first stage's data input becomes rst_n or test_mode. The gate takes the pin through a buffer of its
# own beside the pin's input buffer, because behind that shared buffer it left the function mode's bound
# on rst_n short.
set input_buffer [[$reset_net getFirstOutput] getInst]
set pin_net [[$input_buffer findITerm A] getNet]
if {[$block findBTerm rst_n] eq "NULL" || [[$block findBTerm rst_n] getNet] ne $pin_net} {
  utl::error FLW 94 "spare edit: [$input_buffer getName] is not the input buffer of rst_n"
}
set mode_net [[[[lindex $bypass_pins 0] getInst] findITerm A1] getNet]
set sync_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_SYNC_BUFFER)] eco_sync_pin]
set sync_pin_net [odb::dbNet_create $block eco_sync_rst_n]
[$sync_buffer findITerm A] connect $pin_net
[$sync_buffer findITerm Y] connect $sync_pin_net
set sync_gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_SYNC_GATE)] eco_sync_mode]
set sync_net [odb::dbNet_create $block eco_sync_d]
[$sync_gate findITerm A] connect $sync_pin_net
[$sync_gate findITerm B] connect $mode_net
[$sync_gate findITerm Y] connect $sync_net
# The bound leaves the buffer and the gate 50 ps with the first stage's setup time, so the stage takes
# the faster flavor of its cell, whose setup is 8 ps shorter at the slow corner.
set data_pin [$first_stage findITerm D]
set held_inst [$first_stage isDoNotTouch]
$first_stage setDoNotTouch 0
$reset_net setDoNotTouch 0
$data_pin disconnect
$data_pin connect $sync_net
set old_master [[$first_stage getMaster] getName]
$first_stage swapMaster [[ord::get_db] findMaster $::env(SPARE_SYNC_FLOP)]
$first_stage setDoNotTouch $held_inst
$reset_net setDoNotTouch $held_net
foreach object [list $sync_net $sync_gate $sync_pin_net $sync_buffer] {
  $object setDoNotTouch $held_net
}
foreach inst [list $sync_buffer $sync_gate] {
  $inst setOrient [$input_buffer getOrient]
  $inst setLocation {*}[$input_buffer getLocation]
  $inst setPlacementStatus PLACED
}
spare::legalize [list $sync_buffer $sync_gate]
global_connect
lassign [spare::center $sync_gate] x y
puts $report [format "capture: %s (%s) at (%.2f, %.2f) um drives %s/D from %s through %s (%s) and from %s" \
  [$sync_gate getName] $::env(SPARE_SYNC_GATE) [spare::microns $x] [spare::microns $y] [$first_stage getName] \
  [$pin_net getName] [$sync_buffer getName] $::env(SPARE_SYNC_BUFFER) [$mode_net getName]]
puts $report "capture: [$first_stage getName] from $old_master to $::env(SPARE_SYNC_FLOP)"

# restitch of release 1.2's new flops
set new_flops {}
set handle [open $::env(SPARE_RELEASE_CELLS)]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $name
  }
}
close $handle
puts $report "restitch: [llength $new_flops] flops of release 1.2"
set restitched [restitch_flops $block $new_flops $report 0.02 $::env(SPARE_ZONE_CUTS)]

# arrivals once the capture fix and the restitch are in
estimate_parasitics -placement
set arrivals_before [spare::arrivals $registers $corners]

# spares
set keep [expr {[info exists ::env(SPARE_KEEP_REGISTERS)] ? $::env(SPARE_KEEP_REGISTERS) : {}}]

# A gate's clock feed stays on its side of the band zones' worst cuts, which new nets should not cross.
source [file join [file dirname [info script]] outline.tcl]
foreach cut $::env(SPARE_CLOCK_CUTS) {
  lappend spare::cuts [list [ord::microns_to_dbu $cut] [ord::microns_to_dbu $band_lo] [ord::microns_to_dbu $band_hi]]
}

set sown [spare::sow $::env(SPARE_REACH) $::env(SPARE_GATE_SPAN) $::env(SPARE_CLOCK_RULES) $::env(SPARE_FREE_PORTS) \
  $keep $::env(SPARE_TIE_LOADS) $corners $arrivals_before $::env(SPARE_GRID_REACH)]
set clusters [dict get $sown clusters]
lassign [dict get $sown reach] distance far_register far_cluster
spare::write_list $::env(RESULTS_DIR)/spare_cells.txt $clusters [dict get $sown clocks]

# every register's arrival after the spares' connections, the first stage's own aside
estimate_parasitics -placement
set arrivals_after [spare::arrivals $registers $corners]
set slack_after [spare::slacks $corners]
set changes {}
foreach corner $corners {
  foreach which {middle late} {
    dict set changes "capture fix $corner $which" [spare::arrival_change \
      [dict filter $arrivals_start key "$corner *"] [dict filter $arrivals_before key "$corner *"] $which]
    dict set changes "spares $corner $which" [spare::arrival_change [dict filter $arrivals_before key "$corner *"] \
      [dict filter $arrivals_after key "$corner *"] $which]
  }
}

# repair must not buffer the spares' own nets
foreach cluster $clusters {
  foreach inst [dict get $cluster cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# nets whose pins changed, and the new cells, for the routing stage
set touched {}
dict for {name pins} [nets_of $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
set handle [open $::env(RESULTS_DIR)/7_1_edit.nets w]
puts $handle [join $touched \n]
close $handle
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set handle [open $::env(RESULTS_DIR)/7_1_edit.cells w]
puts $handle [join $added \n]
close $handle
set removed [lmap name [dict keys $cells_before] {
  expr {[$block findInst $name] eq "NULL" && ![string match FILLER* $name] ? $name : [continue]}
}]
puts $report "nets with new pins: [llength $touched], cells added: [llength $added]"
puts $report "cells swept: [llength $removed]"
foreach name $removed {
  puts $report [format "  %-40s %s" $name [dict get $cells_before $name]]
}
puts $report "spares: [llength $clusters] clusters, [llength [concat {*}[lmap cluster $clusters {dict get $cluster cells}]]] cells"
puts $report [format "largest distance from a register to the nearest cell of a cluster, its clock buffer aside: %.2f um (%s, cluster %s),\
  reach %s um" $distance $far_register $far_cluster $::env(SPARE_REACH)]
puts $report "existing cells moved: [llength [dict get $sown moved]]"
puts $report "clock of each gate, by the rules $::env(SPARE_CLOCK_RULES): the net and its kind, the open nets tried,\
  the registers below it and their largest arrival change"
foreach cluster $clusters {
  lassign [dict get $sown clocks [dict get $cluster index]] net rule tried below change
  puts $report [format "  %-18s %-28s %-5s of %2d nets, %4d registers below, %6.3f ps" \
    [[dict get $cluster gate] getName] $net $rule $tried $below $change]
}
puts $report "largest clock arrival change of the other registers, placement estimates: midway between early and\
  late (limit $::env(SPARE_ARRIVAL_LIMIT) ps), and late"
set failures {}
if {[llength [dict get $sown moved]]} {
  lappend failures "[llength [dict get $sown moved]] existing cells moved"
}
if {$distance > $::env(SPARE_REACH)} {
  lappend failures "a register [format %.2f $distance] um from the nearest cluster"
}
dict for {step change} $changes {
  lassign $change value at_corner pin
  puts $report [format "  %-26s %7.3f ps  %s" $step $value $pin]
  if {[lindex $step end] eq "middle" && $value > $::env(SPARE_ARRIVAL_LIMIT)} {
    lappend failures "$step moved a clock arrival by [format %.3f $value] ps"
  }
}
puts $report ""
puts $report [format "%-12s %10s %10s" "slack (ps)" start edited]
dict for {check slack} $slack_start {
  puts $report [format "%-12s %10.1f %10.1f" $check $slack [dict get $slack_after $check]]
}
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/7_1_edit.txt]

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/7_1_edit-failed.odb
  utl::error FLW 92 "spare edit: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb
