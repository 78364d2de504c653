source [file join [file dirname [info script]] load.tcl]

# The project's own constraints need the tree flag and the clocks propagated by the session, as the flow's
# reports read them. A handed-over file must carry everything itself, so it gets neither.
set own [expr {$::env(HANDOFF_OWN_SDC) == 1}]
set ::clock_tree_built $own
load_wires
read_sdc $::env(LAYOUT_SDC)
if {$own} {
  set_propagated_clock [all_clocks]
}
load_wires

# worst slack over all paths, and over those from the inputs and to the outputs, whose budgets count from
# the reference pin
set report [open $::env(HANDOFF_REPORT) w]
puts $report "constraints $::env(LAYOUT_SDC)"
puts $report "corners $::corners"
foreach corner $::corners {
  foreach {check delay} {setup max hold min} {
    foreach {scope ends} [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$ends] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        error "no $check path ($scope) at the $corner corner"
      }
      puts $report [format "slack %s %s %s %s %.3f %s" $::env(HANDOFF_MODE) $corner $check $scope $worst $endpoint]
    }
  }
}
close $report
