source [file join [file dirname [info script]] .. checks flat.tcl]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

with_output_to_variable text { report_power -digits 6 }
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "report_power gave no $group row"
  }
  dict set groups $group [list $internal $switching $leakage $total]
}

# Every leaf cell of both levels in the groups of the power-ratios check: a cell is clock when every
# output lies on a clock network.
set lines {}
set sums [dict create Sequential 0 Combinational 0 Clock 0 Macro 0]
foreach instance [sta::network_leaf_instances] {
  set library_cell [get_property $instance liberty_cell]
  if {$library_cell in {"" NULL}} {
    error "[get_full_name $instance] has no library cell"
  }
  if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
    set group Macro
  } else {
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
      if {![sta::is_clock $pin]} { set clock 0 }
    }
    if {$clock} {
      set group Clock
    } elseif {[get_property $library_cell is_sequential]} {
      set group Sequential
    } else {
      set group Combinational
    }
  }
  set power [sta::instance_power $instance [sta::cmd_scene]]
  dict set sums $group [expr {[dict get $sums $group] + [lindex $power 3]}]
  lappend lines [format "cell %s %s %s %.6e %.6e %.6e %.6e" [get_full_name $instance] [get_name $library_cell] \
    $group {*}$power]
}

# the instances must add up to the report's own total
set total [lindex [dict get $groups Total] 3]
set sum [tcl::mathop::+ {*}[dict values $sums]]
if {$total <= 0 || abs($sum - $total) > 0.001 * $total} {
  error "the leaf cells add up to $sum W against a Total of $total W"
}

set report [open $::env(POWER_REPORT) w]
puts $report "activity [file tail $::env(POWER_ACTIVITY)] corner $::env(FLAT_CORNERS) cells [llength $lines]"
dict for {group values} $groups {
  puts $report [format "group %s %s %s %s %s" $group {*}$values]
}
dict for {group value} $sums {
  puts $report [format "sum %s %.6e" $group $value]
}
puts $report [join $lines \n]
close $report
puts [format "%d leaf cells, %.3f mW of %.3f mW" [llength $lines] [expr {$sum * 1e3}] [expr {$total * 1e3}]]
