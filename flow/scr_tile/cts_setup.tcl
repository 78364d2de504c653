set block [ord::get_db_block]

# A clock gate whose few registers stand close together goes to their median and drives them alone. Left
# to the tree builder, every gate got a buffer of its own for its six registers, and these buffers took
# most of the clock power of the tile. Gates of spread registers keep their buffers, since the gate alone
# gave their registers slow edges and a late clock.
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs] || [llength $xs] > $::env(CTS_GATE_LOADS)} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > [ord::microns_to_dbu $::env(CTS_GATE_SPAN)]} continue
  set middle [expr {[llength $xs] / 2}]
  $gate setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  lappend gated_nets [$net getName]
}
if {![llength $gated_nets]} {
  utl::error FLW 62 "no clock gate found"
}
detailed_placement
set_cts_config -skip_nets $gated_nets
utl::info FLW 63 "[llength $gated_nets] clock gates drive their registers alone"
