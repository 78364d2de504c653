source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/spare_cells.tcl
set corners $::env(CORNERS)

# arrivals and slack of this layout
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set registers [spare::find_registers]
set arrivals [spare::arrivals $registers $corners]
set slacks [spare::slacks $corners]
set handle [open $::env(SPARE_ARRIVALS) w]
puts $handle [list arrivals $arrivals slacks $slacks]
close $handle

if {![info exists ::env(SPARE_ARRIVALS_REFERENCE)]} {
  exit
}

# against the reference layout, register by register
set handle [open $::env(SPARE_ARRIVALS_REFERENCE)]
set reference [read $handle]
close $handle
set limit $::env(SPARE_ARRIVAL_LIMIT)
set before [dict get $reference arrivals]

# registers whose clock the change moved on purpose
set excepted [expr {[info exists ::env(SPARE_ARRIVALS_EXCEPT)] ? $::env(SPARE_ARRIVALS_EXCEPT) : {}}]
set before [dict filter $before script {key value} {expr {[lindex $key 1] ni $excepted}}]
set common [llength [lmap key [dict keys $arrivals] {expr {[dict exists $before $key] ? 1 : [continue]}}]]
set report [open $::env(SPARE_CLOCK_REPORT) w]
puts $report "clock arrival change from the reference, final extraction, at [expr {$common / [llength $corners]}]\
  registers of both layouts"
if {[llength $excepted]} {
  puts $report "left out, moved on purpose: [join $excepted {, }]"
}
set failures {}
foreach corner $corners {
  foreach which {middle early late} {
    lassign [spare::arrival_change [dict filter $before key "$corner *"] [dict filter $arrivals key "$corner *"] \
      $which] change at_corner register
    puts $report [format "  %-6s %-7s %7.3f ps  %s" $corner $which $change $register]
    if {$which eq "middle" && $change > $limit} {
      lappend failures "clock arrival moved by [format %.3f $change] ps at $corner"
    }
  }
}

# largest movers at each corner
foreach corner $corners {
  set moves {}
  dict for {key pairs} [dict filter $arrivals key "$corner *"] {
    if {![dict exists $before $key]} continue
    set change 0
    foreach a [dict get $before $key] b $pairs {
      set change [expr {max($change, abs([tcl::mathop::+ {*}$b] - [tcl::mathop::+ {*}$a]) / 2)}]
    }
    lappend moves [list $change [lindex $key 1]]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set over [llength [lmap move $moves {expr {[lindex $move 0] > $limit ? 1 : [continue]}}]]
  puts $report "$corner: $over registers over $limit ps, the largest changes"
  foreach move [lrange $moves 0 9] {
    puts $report [format "  %7.3f ps  %s" {*}$move]
  }
}

# slack
puts $report ""
puts $report [format "%-12s %10s %10s" "slack (ps)" reference this]
dict for {check slack} [dict get $reference slacks] {
  puts $report [format "%-12s %10.1f %10.1f" $check $slack [dict get $slacks $check]]
}
if {[llength $failures]} {
  puts $report "FAILED: [join $failures {, }]"
}
close $report
puts [exec cat $::env(SPARE_CLOCK_REPORT)]

if {[llength $failures]} {
  utl::error FLW 84 "spare: [join $failures {, }]"
}
