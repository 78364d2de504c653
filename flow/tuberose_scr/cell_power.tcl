source [file join [file dirname [info script]] .. checks flat.tcl]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# group totals first, to compare with the sum over the instances
with_output_to_variable groups { report_power -digits 6 }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $groups -> total]} {
  error "report_power gave no Total row"
}

# the top's own leaf cells; the tiles stand as hierarchical instances in this graph
set cells [get_cells -filter "is_hierarchical == false" *]
if {![llength $cells]} {
  error "no leaf cells at the top"
}
with_output_to_variable text { report_power -instances $cells -digits 6 }

set report [open $::env(POWER_REPORT) w]
puts $report "activity [file tail $::env(POWER_ACTIVITY)] total $total cells [llength $cells]"
puts $report $text
close $report
