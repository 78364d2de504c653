source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source flow/spare_cells.tcl
set corners $::env(CORNERS)
set reach $::env(SPARE_REACH)
set limit $::env(SPARE_ARRIVAL_LIMIT)

# start on estimated wires
estimate_parasitics -placement
set registers [spare::find_registers]
set arrivals_before [spare::arrivals $registers $corners]
set slack_before [spare::slacks $corners]
set limits_before [spare::limit_violations]

# spares, with the fillers out
remove_fillers
set keep [expr {[info exists ::env(SPARE_KEEP_REGISTERS)] ? $::env(SPARE_KEEP_REGISTERS) : {}}]
set sown [spare::sow $reach $::env(SPARE_GATE_SPAN) $::env(SPARE_CLOCK_RULES) $::env(SPARE_FREE_PORTS) $keep \
  $::env(SPARE_TIE_LOADS) $corners $arrivals_before]
set clusters [dict get $sown clusters]
set moved [dict get $sown moved]
lassign [dict get $sown reach] distance far_register far_cluster

# every register's arrival after the connections
estimate_parasitics -placement
set arrivals_after [spare::arrivals $registers $corners]
set slack_after [spare::slacks $corners]
set limits_after [spare::limit_violations]
set changes {}
foreach corner $corners {
  foreach which {middle late} {
    dict set changes "$corner $which" [spare::arrival_change [dict filter $arrivals_before key "$corner *"] \
      [dict filter $arrivals_after key "$corner *"] $which]
  }
}

# nets for the route and the list of spares
set handle [open $::env(RESULTS_DIR)/7_1_edit.nets w]
puts $handle [join [dict get $sown nets] \n]
close $handle
spare::write_list $::env(RESULTS_DIR)/spare_cells.txt $clusters [dict get $sown clocks]

# checks
set failures {}
if {[llength $moved]} {
  lappend failures "[llength $moved] existing cells moved"
}
if {$distance > $reach} {
  lappend failures "a register [format %.2f $distance] um from the nearest cluster"
}
dict for {kind count} $limits_after {
  if {$count > [dict get $limits_before $kind]} {
    lappend failures "$kind violations rose from [dict get $limits_before $kind] to $count"
  }
}
foreach corner $corners {
  set change [lindex [dict get $changes "$corner middle"] 0]
  if {$change > $limit} {
    lappend failures "clock arrival moved by [format %.3f $change] ps at $corner"
  }
}

# report
set kinds {}
set count 0
foreach cluster $clusters {
  foreach inst [dict get $cluster cells] {
    dict incr kinds [[$inst getMaster] getName]
    incr count
  }
}
set report [open $::env(REPORTS_DIR)/7_1_edit.txt w]
puts $report "spares: [llength $clusters] clusters, $count cells, [llength [dict get $sown nets]] nets new or changed"
foreach master [lsort [dict keys $kinds]] {
  puts $report [format "  %-28s %4d" $master [dict get $kinds $master]]
}
puts $report [format "largest distance from a register to the nearest cell of a cluster, its clock buffer aside: %.2f um (%s, cluster %s),\
  reach %s um" $distance $far_register $far_cluster $reach]
puts $report "existing cells moved: [llength $moved]"
foreach name [lrange $moved 0 19] {
  puts $report "  $name"
}
puts $report "clock of each gate, by the rules $::env(SPARE_CLOCK_RULES): the net and its kind, the open nets tried,\
  the registers below it and their largest arrival change"
foreach cluster $clusters {
  lassign [dict get $sown clocks [dict get $cluster index]] net rule tried below change
  puts $report [format "  %-18s %-28s %-5s of %2d nets, %4d registers below, %6.3f ps" \
    [[dict get $cluster gate] getName] $net $rule $tried $below $change]
}
puts $report "largest clock arrival change at [llength $registers] registers, placement estimates: midway between\
  early and late (limit $limit ps), and late"
dict for {key change} $changes {
  lassign $change value corner register
  puts $report [format "  %-13s %7.3f ps  %s" $key $value $register]
}
puts $report "limit violations (tie cells with up to $::env(SPARE_TIE_LOADS) loads)"
dict for {kind count} $limits_after {
  puts $report [format "  %-12s %4d before, %4d after" $kind [dict get $limits_before $kind] $count]
}
puts $report ""
puts $report [format "%-12s %10s %10s" "slack (ps)" before after]
dict for {check slack} $slack_before {
  puts $report [format "%-12s %10.1f %10.1f" $check $slack [dict get $slack_after $check]]
}
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/7_1_edit.txt]

if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/7_1_edit-failed.odb
  utl::error FLW 81 "spare: [join $failures {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb
