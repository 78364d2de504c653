source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the final extraction, with the functional constraints read again on it as the flow's final report does
foreach pass {constraints wires} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc $::env(FUNCTIONAL_SDC)
    set_propagated_clock [all_clocks]
  }
}

proc worst { pins delay scene } {
  set slacks [lmap path [find_timing_paths -to $pins -path_delay $delay -scene $scene -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    error "no timed path to [llength $pins] pins"
  }
  tcl::mathfunc::min {*}$slacks
}

# worst setup at the slow corner and hold at the fast one, at the data pins of each group of registers
set report [open $::env(ECO_PATHS_REPORT) w]
puts $report [format "%-34s %5s %12s %12s" group flops "setup (ps)" "hold (ps)"]
foreach {group pattern} $::env(ECO_PATH_GROUPS) {
  set pins {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {![llength $pins]} {
    puts $report [format "%-34s %5d %12s %12s" $group 0 "none" "none"]
    continue
  }
  set setup [worst $pins max slow]
  set hold [worst $pins min fast]
  puts $report [format "%-34s %5d %12.1f %12.1f" $group [llength $pins] $setup $hold]
}
close $report
puts [exec cat $::env(ECO_PATHS_REPORT)]
