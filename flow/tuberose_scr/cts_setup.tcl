source $::env(LAYOUT_TOOL_SETTINGS)
set block [ord::get_db_block]

# Each tile clock gate is moved beside its tile's clock pin. The placer leaves it near the enable logic,
# up to 180 um away, and the gated branch would then carry the tile's whole insertion on one long wire.
set row_height [ord::microns_to_dbu 0.27]
set tile_gates {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "scr_tile"} continue
  set pin [$tile findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 40 "[$tile getName]/clk is driven by [$gate getName], not by a clock gate"
  }
  lassign [$pin getAvgXY] found x y
  if {[[$tile getBBox] yMin] >= $y} {
    set gate_y [expr {$y - [ord::microns_to_dbu 2.5] - $row_height}]
  } else {
    set gate_y [expr {$y + [ord::microns_to_dbu 2.5]}]
  }
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $gate_y
  lappend tile_gates $gate
}
if {[llength $tile_gates] != 8} {
  utl::error FLW 41 "[llength $tile_gates] tile clock gates found, 8 expected"
}

# the gate drives its tile's clock pin alone, so the tree builder is kept from putting a buffer behind it,
# which would add 25 ps to every tile and to the registers balanced against them
set_cts_config -skip_nets [lmap gate $tile_gates {[[$gate findITerm GCLK] getNet] getName}]

# The other clock gates go to the median of their registers, so that each gated branch stays short. The
# placer pulls a gate towards its enable logic, up to 80 um from the registers it clocks. A gate whose
# registers all stand in one fence joins that fence: left out, it was legalized beyond the fence's edge,
# and a gate with a 40 um wire to its branch clocked the west input registers 45 ps late.
set moved 0
set fenced 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || $gate in $tile_gates} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set regions [lsort -unique [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getRegion] : [continue]}
  }]]
  if {[llength $regions] == 1 && $regions ne "NULL"} {
    $regions addInst $gate
    incr fenced
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set middle [expr {[llength $xs] / 2}]
  $gate setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved
}
utl::info FLW 42 "8 tile clock gates at their tiles, $moved clock gates amid their registers, $fenced of them fenced"

# Every port that switches needs a buffer. Input ports that the placement's port buffering passed by get
# one here, and every port buffer is then kept from repair, which removed those of rst_n, scan_in[23] and
# five AHB inputs after the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_input -net_name port_input
  incr buffered
}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
  set neighbors [lmap iterm [$net getITerms] {expr {[$iterm $direction] ? [$iterm getInst] : [continue]}}]
  if {[llength $neighbors] != 1 || ![string match BUF* [[[lindex $neighbors 0] getMaster] getName]]} continue
  [lindex $neighbors 0] setDoNotTouch 1
  incr kept
}
utl::info FLW 45 "$buffered input ports buffered, $kept port buffers kept from repair"

# The rst_n buffer stands in the reset fence beside every load of its net, so that net is kept from
# repair too. Repair put a second buffer on it, 29 ps of the pin's one-period bound, to part the
# synchronizer from the test bypass.
set reset_buffer [[[$block findBTerm rst_n] getNet] getITerms]
set reset_buffer [lmap iterm $reset_buffer {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $reset_buffer] != 1} {
  utl::error FLW 47 "rst_n drives [llength $reset_buffer] cells, not its port buffer alone"
}
foreach iterm [[lindex $reset_buffer 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getNet] setDoNotTouch 1
  }
}
detailed_placement

# the planned broadcast nets, held through placement, are left to repair from here on
set released 0
foreach inst [$block getInsts] {
  if {![string match broadcast_column* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      incr released
    }
  }
}
if {$released == 0} {
  utl::error FLW 54 "no broadcast buffer found"
}
utl::info FLW 55 "$released broadcast nets released to repair"
