# Clock gates with a slow edge on their routed branch are sized up, as after the tree. The placement's
# wire estimate put some branches in the read input fence at 23 ps of slew that routed at 68 ps, and
# those registers arrived 37 ps after the mean.
set resized 0
foreach size {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R} {
  foreach cell [get_cells *] {
    if {![string match ICG* [get_property $cell ref_name]] || [string match u_tile_clock_gate* [get_full_name $cell]]} {
      continue
    }
    set gated [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $gated slew_max] > 40 && [get_property $cell ref_name] ne $size} {
      replace_cell $cell $size
      incr resized
    }
  }
}
utl::info FLW 60 "$resized clock gates sized up for their routed branch's slew"

# Stream port registers clocked more than 20 ps before the mean of the top's registers get a buffer
# ahead of their clock pins, one for each leaf net. The port budgets count from that mean.
set arrivals {}
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property [get_property $cell liberty_cell] is_memory]} {
    continue
  }
  dict set arrivals [get_full_name $cell] \
    [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set stream_registers [concat \
  [get_fanout -from [get_ports -filter "direction == input" {wr_in_* rd_in_*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {wr_out_* rd_out_* wr_in_tready rd_in_tready}] -startpoints_only -only_cells]]
set early {}
set latest 0
foreach cell $stream_registers {
  set name [get_full_name $cell]
  if {![dict exists $arrivals $name]} continue
  set offset [expr {[dict get $arrivals $name] - $mean_arrival}]
  set latest [expr {max($latest, $offset)}]
  if {$offset >= -20} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  dict lappend early [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
dict for {net pins} $early {
  insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_skew -net_name port_skew
}

# Stream port registers clocked more than 20 ps after the mean move from their leaf buffer's output to its
# input, which takes that buffer's delay off their clock.
set block [ord::get_db_block]
set advanced 0
foreach cell $stream_registers {
  set name [get_full_name $cell]
  if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean_arrival <= 20} continue
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf [[$clock_pin getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match clkbuf* [[$leaf getInst] getName]]} continue
  set feed [lmap iterm [[$leaf getInst] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  $clock_pin disconnect
  $clock_pin connect [lindex $feed 0]
  incr advanced
}
utl::info FLW 61 "mean clock arrival [format %.1f $mean_arrival] ps, latest stream register\
  [format %.1f $latest] ps after it, [dict size $early] leaf nets of early ones delayed, $advanced late ones\
  moved ahead of their leaf buffer"

# The reset's one-period bound counts from the mean clock arrival, so the port buffer of rst_n, which
# stands in the reset fence and is kept from repair, is an SLVT cell. As RVT it left the bound 4 ps short
# behind a tree whose mean arrival came 15 ps later than in release 1.0.
set reset_buffer [lmap iterm [[[[ord::get_db_block] findBTerm rst_n] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $reset_buffer] != 1} {
  utl::error FLW 64 "rst_n drives [llength $reset_buffer] cells, not its port buffer alone"
}
set reset_buffer [lindex $reset_buffer 0]
$reset_buffer setDoNotTouch 0
replace_cell [get_cells [$reset_buffer getName]] BUFx2_ASAP7_75t_SL
$reset_buffer setDoNotTouch 1
