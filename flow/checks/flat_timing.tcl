source [file join [file dirname [info script]] flat.tcl]

set report [open $::env(CHECK_REPORT) w]
puts $report "mode $::env(FLAT_MODE)"
puts $report "clocks $::env(FLAT_CLOCKS)"

# setup at the slow corner, hold at the fast one
foreach {check delay corner} {setup max slow hold min fast} {
  set worst [worst_slack -$delay -scene $corner]
  set total [total_negative_slack -$delay -scene $corner]
  set failing [llength [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $report [format "slack %s %s %.1f %.1f %d" $check $corner $worst $total $failing]

  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack] {
    puts $report [format "path %s %s %.1f %s %s" $check $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# the core reset pin's own worst path: held high in shift, bounded alone in function (setup only), and in
# capture a synchronous input that reaches the core registers through the reset bypass
foreach {check delay corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -from [get_ports rst_n] -path_delay $delay -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $report [format "reset %s %s %.1f %s" $check $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  } else {
    puts $report "reset $check $corner none"
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
