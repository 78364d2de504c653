source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CAPTURE_DB)
set ::clock_tree_built 1
read_sdc constraints/tuberose_scr.capture.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# the routed start carries its extraction, an edit before routing only the placement's estimate
if {[env_var_exists_and_non_empty CAPTURE_SPEF]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CAPTURE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# every register that rst_n reaches, with its worst hold and setup and its clock arrival
set endpoints [get_fanout -from [get_ports rst_n] -endpoints_only -only_cells]
set rows {}
foreach cell $endpoints {
  set name [get_full_name $cell]
  if {![llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]} continue
  set data [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  set row [list $name]
  foreach {delay corner} {min fast min slow max slow} {
    set slack ""
    foreach path [find_timing_paths -from [get_ports rst_n] -to $data -path_delay $delay -scenes $corner \
        -group_path_count 1] {
      set slack [get_property $path slack]
    }
    lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
  set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  lappend row [format %.1f [get_property $clock arrival_max_rise]]
  lappend rows $row
}

set report [open $::env(CAPTURE_REPORT) w]
puts $report [format "mean clock arrival: fast %.1f, slow %.1f ps" [mean_clock_arrival clk fast] \
  [mean_clock_arrival clk slow]]
puts $report [format "%-52s %10s %10s %11s %9s" endpoint "hold fast" "hold slow" "setup slow" "clock"]
set failures 0
foreach row [lsort -index 1 -real [lmap row $rows {expr {[lindex $row 1] eq "none" ? [lreplace $row 1 1 1e9] : $row}}]] {
  lassign $row name fast slow setup clock
  if {$fast == 1e9} {
    set fast none
  }
  puts $report [format "%-52s %10s %10s %11s %9s" $name $fast $slow $setup $clock]
  foreach slack [list $fast $slow $setup] {
    if {$slack ne "none" && $slack < 0} {
      incr failures
    }
  }
}
puts $report "rst_n endpoints: [llength $rows], negative slacks: $failures"
close $report
if {![llength $rows]} {
  utl::error FLW 80 "capture: rst_n reaches no register"
}
if {$failures && ![env_var_equals CAPTURE_MAY_FAIL 1]} {
  utl::error FLW 81 "capture: $failures negative slacks at the rst_n endpoints"
}
