# Paths between clk and hclk in one test mode, flat over both levels: first under the mode's constraints,
# then with the mode's two hold cuts between the clocks taken out, which is what the timer would check if
# both clocks pulsed at one edge. A report for the run records, not one of the own checks: it stops on a
# missing register, cell or pin, and judges nothing.
source [file join [file dirname [info script]] flat.tcl]

set report [open $::env(CHECK_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "constraints $::env(FLAT_SDC)"

# the acknowledge register in hclk and the first stage of its synchronizer in clk
proc one_cell {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "$pattern names [llength $cells] cells, not one"
  }
  return $cells
}
set ack [one_cell {u_ahb_regs.snap_ack*}]
set meta [one_cell {u_snapshot.u_ack_sync.meta*}]
puts $report "ack_register [get_full_name $ack] [get_property $ack ref_name]"
puts $report "ack_first_stage [get_full_name $meta] [get_property $meta ref_name]"

# worst path of each check and direction, and the named path from the acknowledge into its first stage
proc crossing {report label} {
  foreach {check delay} {setup max hold min} {
    foreach corner {slow fast} {
      foreach {from to} {hclk clk clk hclk} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
          set worst [lindex $paths 0]
          set failing 0
          foreach path $paths {
            if {[get_property $path slack] < 0} { incr failing }
          }
          puts $report [format "%s %s %s %s->%s worst %.1f endpoints %d failing %d at %s" $label $check $corner \
            $from $to [get_property $worst slack] [llength $paths] $failing [get_full_name [get_property $worst endpoint]]]
        } else {
          puts $report "$label $check $corner $from->$to none"
        }
      }
      set paths [find_timing_paths -from [get_pins -of_objects $::ack -filter "direction == output"] \
        -to [get_pins -of_objects $::meta -filter "direction == input"] -path_delay $delay -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        puts $report [format "%s %s %s ack_path slack %.1f" $label $check $corner [get_property [lindex $paths 0] slack]]
      } else {
        puts $report "$label $check $corner ack_path none"
      }
    }
  }
}

crossing $report constrained

# the endpoints of the hold paths between the clocks once the cuts are out, by cell and pin, with the
# value that the mode's case analysis gives each scan cell's enable
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks hclk]
unset_path_exceptions -hold -from [get_clocks hclk] -to [get_clocks clk]
crossing $report uncut

set kinds {}
foreach {from to} {hclk clk clk hclk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min -scenes fast \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    set value [expr {[llength $enable] ? [sta::pin_sim_logic_value [lindex $enable 0]] : "-"}]
    dict incr kinds "$from->$to [get_property $cell ref_name] [get_property $pin lib_pin_name] SE=$value"
  }
}
dict for {kind count} $kinds {
  puts $report "endpoint $kind $count"
}
close $report

report_checks -from [get_pins -of_objects $ack -filter "direction == output"] \
  -to [get_pins -of_objects $meta -filter "direction == input"] -path_delay min -scenes fast -digits 1
report_checks -from [get_pins -of_objects $ack -filter "direction == output"] \
  -to [get_pins -of_objects $meta -filter "direction == input"] -path_delay max -scenes slow -digits 1
