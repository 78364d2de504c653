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

# Capture fix. In capture rst_n is timed from the mean clock arrival, and the first stage of the core
# reset synchronizer was clocked four buffers below its branch's upper net, late enough to miss hold. It
# gets a clock buffer of its own on that net, beside the net's load, which takes the delay of three of
# those buffers off its clock and loads the net by one buffer input. The function mode's bound on rst_n
# ignores clock latency and stays as it was.
set first_stage [$block findInst {u_reset_ctrl.u_sync.meta$_DFF_P_}]
if {$first_stage eq "NULL"} {
  utl::error FLW 90 "spare edit: no first stage of the core reset synchronizer"
}
set clock_pin [$first_stage findITerm CLK]
set old_clock [$clock_pin getNet]
set net $old_clock
set climbed {}
for {set level 0} {$level < $::env(SPARE_CAPTURE_LEVELS)} {incr level} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    utl::error FLW 91 "spare edit: [$net getName] is not driven by a clock buffer"
  }
  set below_inst [$driver getInst]
  lappend climbed [$below_inst getName]
  set net [[$below_inst findITerm A] getNet]
}
set capture_clock $net
set capture_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SPARE_CAPTURE_BUFFER)] \
  eco_clkbuf_capture]
set capture_net [odb::dbNet_create $block eco_clknet_capture]
$capture_net setSigType CLOCK
[$capture_buffer findITerm A] connect $net
[$capture_buffer findITerm Y] connect $capture_net
$clock_pin disconnect
$clock_pin connect $capture_net
$capture_buffer setOrient [$below_inst getOrient]
$capture_buffer setLocation {*}[$below_inst getLocation]
$capture_buffer setPlacementStatus PLACED
spare::legalize [list $capture_buffer]
global_connect
lassign [spare::center $capture_buffer] x y
puts $report [format "capture: %s clocked by %s (%s) at (%.2f, %.2f) um on %s, in place of %s below %s" \
  [$first_stage getName] [$capture_buffer getName] $::env(SPARE_CAPTURE_BUFFER) [spare::microns $x] \
  [spare::microns $y] [$net getName] [$old_clock getName] [join $climbed {, }]]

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

# The registers below the capture buffer's net already moved with the capture fix, and a spare gate
# above them would move them again, so no spare takes its clock there.
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $spare::registers [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set next [spare::output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[registers_below $next]
      }
    }
  }
  return $found
}
foreach name [registers_below $capture_clock] {
  lappend keep [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [lindex [dict get $spare::registers $name] 3]]
}
puts $report "spare gates kept off [llength [registers_below $capture_clock]] registers below [$capture_clock getName]"
set sown [spare::sow $::env(SPARE_REACH) $::env(SPARE_GATE_SPAN) $::env(SPARE_CLOCK_RULES) $::env(SPARE_FREE_PORTS) \
  $keep $::env(SPARE_TIE_LOADS) $corners $arrivals_before $::env(SPARE_GRID_REACH)]
set clusters [dict get $sown clusters]
lassign [dict get $sown reach] distance far_register far_cluster
spare::write_list $::env(RESULTS_DIR)/spare_cells.txt $clusters [dict get $sown clocks]

# every register's arrival after the spares' connections, the first stage's own aside
estimate_parasitics -placement
set arrivals_after [spare::arrivals $registers $corners]
set slack_after [spare::slacks $corners]
set first_name [lindex [dict get $spare::registers [$first_stage getName]] 3]
set changes {}
foreach corner $corners {
  set others [dict filter $arrivals_start script {key value} {
    expr {[lindex $key 0] eq $corner && [lindex $key 1] ne $first_name}
  }]
  foreach which {middle late} {
    dict set changes "capture fix $corner $which" [spare::arrival_change $others \
      [dict filter $arrivals_before key "$corner *"] $which]
    dict set changes "spares $corner $which" [spare::arrival_change [dict filter $arrivals_before key "$corner *"] \
      [dict filter $arrivals_after key "$corner *"] $which]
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
