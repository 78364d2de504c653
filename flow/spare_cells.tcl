namespace eval spare {
  variable liberty_cells {}
  variable registers {}
  variable below {}
  variable parent {}
  variable closed {}
  variable leaves {}
  variable root_of {}
  variable steps 0
  variable cuts {}
}

# one cluster: name, master and count of each kind
set spare::cluster_cells {
  {flop SDFHx1_ASAP7_75t_R 2}
  {gate ICGx1_ASAP7_75t_R 1}
  {nand2 NAND2xp5_ASAP7_75t_R 2}
  {nor2 NOR2xp33_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {aoi22 AOI22xp5_ASAP7_75t_R 1}
  {oai22 OAI22xp5_ASAP7_75t_R 1}
  {xor2 XOR2xp5_ASAP7_75t_R 1}
  {buf BUFx2_ASAP7_75t_R 1}
}
set spare::tie_master TIELOx1_ASAP7_75t_R

# The gate takes its clock through a buffer of its own. An ICG's clock pin moves the registers below a
# leaf by up to 2 ps at the slow corner, a buffer's input by about a quarter of that.
set spare::clock_buffer_master [expr {[info exists ::env(SPARE_CLOCK_BUFFER)] ? $::env(SPARE_CLOCK_BUFFER) : "BUFx2_ASAP7_75t_R"}]

proc spare::liberty { master_name } {
  variable liberty_cells
  if {![dict exists $liberty_cells $master_name]} {
    dict set liberty_cells $master_name [sta::find_liberty_cell $master_name]
  }
  dict get $liberty_cells $master_name
}

proc spare::has { inst property } {
  set cell [spare::liberty [[$inst getMaster] getName]]
  expr {$cell ne "" && $cell ne "NULL" && [get_property $cell $property]}
}

proc spare::is_repeater { inst } {
  expr {([spare::has $inst is_buffer] || [spare::has $inst is_inverter]) && ![spare::has $inst is_sequential]}
}

proc spare::center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare::microns { value } {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc spare::check_masters { cells tie_master } {
  set db [ord::get_db]
  foreach master_name [concat [lmap entry $cells {lindex $entry 1}] $tie_master] {
    if {[$db findMaster $master_name] eq "NULL"} {
      error "spare: no cell $master_name in the libraries' LEF"
    }
    set cell [spare::liberty $master_name]
    if {$cell eq "" || $cell eq "NULL"} {
      error "spare: no cell $master_name in the Liberty"
    }
  }
}

# registers and their clock edges
proc spare::find_registers { } {
  variable registers
  set registers {}
  set edges {}
  foreach clock [all_clocks] {
    foreach {option edge} {-rise_clock ^ -fall_clock v} {
      foreach pin [all_registers -edge_triggered $option $clock -clock_pins] {
        dict lappend edges [get_full_name $pin] "[get_full_name $clock] $edge"
      }
    }
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    if {![dict exists $edges [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst $cell]
    dict set registers [$inst getName] [list $inst [sta::sta_to_db_pin $pin] $pin [get_full_name $cell] \
      [dict get $edges [get_full_name $pin]]]
  }
  if {![dict size $registers]} {
    error "spare: the block has no clocked registers"
  }
  return [dict keys $registers]
}

# cluster points on a grid
proc spare::grid { reach } {
  variable registers
  set reach [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set points {}
  dict for {name register} $registers {
    lappend points [spare::center [lindex $register 0]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set best {}
  for {set columns 1} {$columns <= int($width / $reach) + 2} {incr columns} {
    for {set rows 1} {$rows <= int($height / $reach) + 2} {incr rows} {
      set boxes {}
      foreach point $points {
        lassign $point x y
        set key [list [expr {min($columns - 1, int(($x - $left) * $columns / $width))}] \
          [expr {min($rows - 1, int(($y - $bottom) * $rows / $height))}]]
        if {[dict exists $boxes $key]} {
          lassign [dict get $boxes $key] x0 y0 x1 y1
          dict set boxes $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
            [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        } else {
          dict set boxes $key [list $x $y $x $y]
        }
      }
      set worst 0
      dict for {key box} $boxes {
        lassign $box x0 y0 x1 y1
        set worst [expr {max($worst, hypot($x1 - $x0, $y1 - $y0) / 2)}]
      }
      if {$worst > $reach} continue
      set count [dict size $boxes]
      if {$best eq "" || $count < [lindex $best 0] ||
          ($count == [lindex $best 0] && $worst < [lindex $best 1])} {
        set best [list $count $worst $columns $rows [dict values $boxes]]
      }
    }
  }
  if {$best eq ""} {
    error "spare: no grid brings every register within reach"
  }
  lassign $best count worst columns rows boxes
  utl::info FLW 80 "spare grid of $columns by $rows over the registers, $count clusters,\
    [format %.2f [spare::microns $worst]] um at most from a register to its point"
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}

# one cluster, stacked at its point
proc spare::add_cluster { index point cells tie_master tie_loads } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set insts {}
  set flops {}
  set gate ""
  foreach entry $cells {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set name "spare_${index}_${kind}_$i"
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        error "spare: cell $name exists already"
      }
      lappend insts $inst
      if {[spare::has $inst is_clock_gate]} {
        set gate $inst
      } elseif {[spare::has $inst is_sequential]} {
        lappend flops $inst
      }
    }
  }
  if {$gate eq "" || ![llength $flops]} {
    error "spare: a cluster needs a clock gate and flops"
  }
  set clock_buffer [odb::dbInst_create $block [$db findMaster $spare::clock_buffer_master] "spare_${index}_clkbuf_0"]
  if {$clock_buffer eq "NULL"} {
    error "spare: cell spare_${index}_clkbuf_0 exists already"
  }

  # ties for the inputs
  set inputs 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        incr inputs
      }
    }
  }
  set ties {}
  set master [$db findMaster $tie_master]
  for {set i 0} {$i < ($inputs + $tie_loads - 1) / $tie_loads} {incr i} {
    set name "spare_${index}_tie_$i"
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "spare: cell $name exists already"
    }
    lappend ties $inst
  }

  # A point inside a region of the floorplan puts the cluster in that region, or the placer keeps it out.
  lassign $point x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach inst [concat $insts $ties] {
          $region addInst $inst
        }
      }
    }
  }

  # stacked at the point
  foreach inst [concat $insts $ties [list $clock_buffer]] {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  dict create index $index point $point cells [concat $insts $ties [list $clock_buffer]] flops $flops gate $gate \
    clock_buffer $clock_buffer ties $ties tie_loads $tie_loads
}

# places of all cells
proc spare::placement { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# legalize with the rest locked
proc spare::legalize { insts } {
  set movable {}
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# cells moved since a snapshot
proc spare::moved { before } {
  set moved {}
  dict for {name place} [spare::placement] {
    if {[dict exists $before $name] && [dict get $before $name] ne $place} {
      lappend moved $name
    }
  }
  return $moved
}

# ties and gated clock
proc spare::connect_cluster { cluster } {
  set block [ord::get_db_block]
  set index [dict get $cluster index]
  set nets {}
  set room {}
  foreach tie [dict get $cluster ties] {
    set net [odb::dbNet_create $block "spare_${index}_low_[llength $nets]"]
    if {$net eq "NULL"} {
      error "spare: net spare_${index}_low_[llength $nets] exists already"
    }
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
    lappend nets $net
    dict set room $net [dict get $cluster tie_loads]
  }
  foreach inst [dict get $cluster cells] {
    if {[lsearch -exact [dict get $cluster ties] $inst] >= 0 || $inst eq [dict get $cluster clock_buffer]} continue
    lassign [spare::center $inst] x y
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set best ""
      foreach tie [dict get $cluster ties] net $nets {
        if {[dict get $room $net] == 0} continue
        lassign [spare::center $tie] tx ty
        set gap [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
      $iterm connect $best
      dict incr room $best -1
    }
  }

  set gate [dict get $cluster gate]
  set feed [odb::dbNet_create $block "spare_${index}_clk"]
  if {$feed eq "NULL"} {
    error "spare: net spare_${index}_clk exists already"
  }
  $feed setSigType CLOCK
  [[dict get $cluster clock_buffer] findITerm Y] connect $feed
  [spare::clock_pin $gate] connect $feed
  lappend nets $feed
  set clock [odb::dbNet_create $block "spare_${index}_gclk"]
  if {$clock eq "NULL"} {
    error "spare: net spare_${index}_gclk exists already"
  }
  $clock setSigType CLOCK
  [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $clock
  foreach flop [dict get $cluster flops] {
    foreach iterm [$flop getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock
      }
    }
  }
  return [concat [lmap net $nets {$net getName}] [$clock getName]]
}

# A dont_touch flop stops the clock tree tools, so the flops stay free.
proc spare::hold { cluster } {
  foreach inst [dict get $cluster cells] {
    if {[lsearch -exact [dict get $cluster flops] $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
}

# Farthest register from the middle of its nearest cluster, in um. The middle leaves out the gate, which
# stands beside its clock net.
proc spare::reach { clusters } {
  variable registers
  set places {}
  foreach cluster $clusters {
    foreach inst [dict get $cluster cells] {
      if {$inst eq [dict get $cluster clock_buffer]} continue
      lappend places [list {*}[spare::center $inst] [dict get $cluster index]]
    }
  }
  set worst {0 "" ""}
  dict for {name register} $registers {
    lassign [spare::center [lindex $register 0]] x y
    set nearest ""
    foreach place $places {
      lassign $place px py index
      set gap [expr {hypot($px - $x, $py - $y)}]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $index]
      }
    }
    if {[lindex $nearest 0] > [lindex $worst 0]} {
      set worst [list [lindex $nearest 0] [lindex $register 3] [lindex $nearest 1]]
    }
  }
  lset worst 0 [spare::microns [lindex $worst 0]]
  return $worst
}

# registers on port paths
proc spare::port_registers { free_ports } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![llength [lmap pattern $free_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![llength [lmap pattern $free_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set names {}
  foreach cell $cells {
    if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
      dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  return $names
}

# Clock tree below a net, through repeaters and clock gates. A net that also reaches a block, a port or
# logic is closed to spares.
proc spare::walk { net root gated } {
  variable registers
  variable below
  variable parent
  variable closed
  variable leaves
  variable root_of
  set name [$net getName]
  if {[dict exists $below $name]} return
  dict set below $name {}
  set found {}
  set shut 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      set shut 1
    }
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {[dict exists $registers $inst_name]} {
      if {[lindex [dict get $registers $inst_name] 1] eq $iterm} {
        lappend found $inst_name
        dict set root_of $inst_name $root
        incr sinks
      } else {
        set shut 1
      }
    } elseif {[spare::has $inst is_clock_gate] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set next [spare::output_net $inst]
      incr sinks
      if {$next eq "NULL"} continue
      spare::walk $next $root 1
      lappend found {*}[dict get $below [$next getName]]
      set shut [expr {$shut || [dict exists $closed [$next getName]]}]
    } elseif {[spare::is_repeater $inst]} {
      set next [spare::output_net $inst]
      if {$next eq "NULL"} continue
      if {!$gated} {
        dict set parent [$next getName] $name
      }
      spare::walk $next $root $gated
      lappend found {*}[dict get $below [$next getName]]
      set shut [expr {$shut || [dict exists $closed [$next getName]]}]
    } else {
      set shut 1
    }
  }
  dict set below $name $found
  if {$shut} {
    dict set closed $name 1
  }
  if {!$gated && $sinks} {
    dict lappend leaves $root $name
  }
}

# every clock's tree
proc spare::clock_trees { } {
  variable below
  variable parent
  variable closed
  variable leaves
  variable root_of
  foreach variable {below parent closed leaves root_of} {
    set $variable {}
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach net [get_nets -quiet -of_objects $source] {
        set root [sta::sta_to_db_net $net]
        spare::walk $root [$root getName] 0
      }
    }
  }
}

# clock of most nearby registers
proc spare::domain { point reach } {
  variable registers
  variable root_of
  lassign $point x y
  set votes {}
  set nearest ""
  dict for {name register} $registers {
    if {![dict exists $root_of $name]} continue
    lassign [spare::center [lindex $register 0]] rx ry
    set gap [expr {hypot($rx - $x, $ry - $y)}]
    if {$gap <= $reach} {
      dict incr votes [dict get $root_of $name]
    }
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [dict get $root_of $name]]
    }
  }
  if {$nearest eq ""} {
    error "spare: no clocked register found"
  }
  set domain [lindex $nearest 1]
  dict for {root count} $votes {
    if {$count > [dict get $votes $domain]} {
      set domain $root
    }
  }
  return $domain
}

# Open clock nets near a cluster, with places for its gate beside the driver and the nearest load. The
# top times its ports from the tile's arrivals, so a leaf above a port register is closed.
proc spare::clock_candidates { cluster rules reach span ports keep } {
  variable registers
  variable below
  variable parent
  variable closed
  variable leaves
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [dict get $cluster point] x y
  set candidates {}
  set domain [spare::domain [list $x $y] [expr {$reach * $dbu}]]
  set tried [dict get $leaves $domain]

  # a cluster whose own domain offers no open net takes the nearest of the other domains'
  foreach round {own other} {
  if {$round eq "other"} {
    if {[dict size $candidates]} break
    set tried [concat {*}[lmap {root nets} $leaves {expr {$root eq $domain ? [continue] : $nets}}]]
  }
  foreach leaf $tried {
    foreach rule $rules {
      switch $rule {
        leaf { set name $leaf }
        above {
          if {![dict exists $parent $leaf]} continue
          set name [dict get $parent $leaf]
        }
        default { error "spare: clock rule $rule is neither leaf nor above" }
      }
      if {[dict exists $candidates $name] || [dict exists $closed $name]} continue
      set open 1
      foreach register [dict get $below $name] {
        if {$rule eq "leaf" && [dict exists $ports $register]} {
          set open 0
          break
        }
        set full_name [lindex [dict get $registers $register] 3]
        foreach pattern $keep {
          if {[string match $pattern $full_name]} {
            set open 0
          }
        }
        if {!$open} break
      }
      if {!$open} continue
      set places {}
      set nearest ""
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        lassign [spare::center $inst] px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$gap > $span * $dbu || [spare::crosses $px $py $x $y]} continue
        if {[$iterm isOutputSignal]} {
          lappend places [$inst getLocation]
        } elseif {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap [$inst getLocation]]
        }
      }
      if {$nearest ne ""} {
        lappend places [lindex $nearest 1]
      }
      if {[llength $places]} {
        dict set candidates $name [list $rule $places]
      }
    }
  }
  }
  return $candidates
}

# Cuts that a gate's clock feed must not cross, each {x low high} in database units: a feed from (x1, y1)
# to (x2, y2) crosses one when the cut's x lies between theirs and the feed's rows meet the cut's span.
proc spare::crosses { x1 y1 x2 y2 } {
  variable cuts
  foreach cut $cuts {
    lassign $cut x low high
    if {$x > min($x1, $x2) && $x < max($x1, $x2) && max($y1, $y2) > $low && min($y1, $y2) < $high} {
      return 1
    }
  }
  return 0
}

# The ICG's clock pin alone moves the registers below a leaf by about 2 ps at the tile's slow corner, so
# each gate tries every open net on estimated wires, and the nets are dealt for the least largest change
# with no register below two gates.
proc spare::connect_clocks { clusters rules reach span ports keep corners arrivals } {
  variable below
  set block [ord::get_db_block]

  # each gate on each open net
  set tries {}
  foreach cluster $clusters {
    set index [dict get $cluster index]
    set gate [dict get $cluster clock_buffer]
    set clock_pin [$gate findITerm A]
    set candidates [spare::clock_candidates $cluster $rules $reach $span $ports $keep]
    if {![dict size $candidates]} {
      lassign [dict get $cluster point] x y
      error "spare: no open clock net within $span um of cluster $index at ([spare::microns $x], [spare::microns $y]) um"
    }
    set start [list [$gate getOrient] [$gate getLocation]]
    set options {}
    dict for {name candidate} $candidates {
      lassign $candidate rule places
      set best ""
      foreach place $places {
        $gate setLocation {*}$place
        spare::legalize [list $gate]
        $clock_pin connect [$block findNet $name]
        estimate_parasitics -placement
        set names [dict get $below $name]
        set change [lindex [spare::arrival_change [spare::pick $arrivals $names $corners] \
          [spare::arrivals $names $corners]] 0]
        $clock_pin disconnect
        if {$best eq "" || $change < [lindex $best 1]} {
          set best [list $name $change $rule [$gate getOrient] [$gate getLocation]]
        }
      }
      lappend options $best
    }
    $gate setOrient [lindex $start 0]
    $gate setLocation {*}[lindex $start 1]
    dict set tries $index [lsort -real -index 1 $options]
  }

  # deal the nets
  set choice ""
  foreach bound [lsort -real -unique [lmap option [concat {*}[dict values $tries]] {lindex $option 1}]] {
    set choice [spare::deal $tries $bound]
    if {$choice ne ""} break
  }
  # Where no such deal exists, the gates with fewest nets choose first, each the net whose registers end
  # up least moved, counting what the gates before moved them by. The arrival check of every register
  # after all the connections judges the result.
  if {$choice eq ""} {
    utl::warn FLW 83 "spare: no deal of the clock nets keeps every register below one gate"
    set choice {}
    set moved {}
    set order [lsort -command spare::by_options [lmap {index options} $tries {list $index $options}]]
    foreach entry $order {
      lassign $entry index options
      set pick ""
      foreach option $options {
        lassign $option name change
        set worst 0
        foreach register [dict get $below $name] {
          if {[dict exists $moved $register]} {
            set worst [expr {max($worst, [dict get $moved $register])}]
          }
        }
        set cost [expr {$worst + $change}]
        if {$pick eq "" || $cost < $pick_cost} {
          set pick $option
          set pick_cost $cost
        }
      }
      dict set choice $index $pick
      foreach register [dict get $below [lindex $pick 0]] {
        dict set moved $register [expr {([dict exists $moved $register] ? [dict get $moved $register] : 0) \
          + [lindex $pick 1]}]
      }
    }
  }

  # connect the dealt nets
  set results {}
  set gates {}
  foreach cluster $clusters {
    set index [dict get $cluster index]
    lassign [dict get $choice $index] name change rule orient location
    set gate [dict get $cluster clock_buffer]
    $gate setOrient $orient
    $gate setLocation {*}$location
    [$gate findITerm A] connect [$block findNet $name]
    lappend gates $gate
    dict set results $index [list $name $rule [llength [dict get $tries $index]] \
      [llength [dict get $below $name]] $change]
  }
  spare::legalize $gates
  return $results
}

# one net per cluster within a bound
proc spare::deal { tries bound } {
  variable below
  set order {}
  dict for {index options} $tries {
    set within [lmap option $options {expr {[lindex $option 1] <= $bound ? $option : [continue]}}]
    if {![llength $within]} {
      return ""
    }
    lappend order [list $index [lsort -command spare::by_registers $within]]
  }
  variable steps 0
  spare::deal_from [lsort -command spare::by_options $order] {} {}
}

proc spare::by_registers { a b } {
  variable below
  expr {[llength [dict get $below [lindex $a 0]]] - [llength [dict get $below [lindex $b 0]]]}
}

proc spare::by_options { a b } {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}

# The search stops after 100,000 steps, and the bound then counts as not met.
proc spare::deal_from { order chosen taken } {
  variable below
  variable steps
  if {![llength $order]} {
    return $chosen
  }
  lassign [lindex $order 0] index options
  foreach option $options {
    if {[incr steps] > 100000} {
      return ""
    }
    set free 1
    foreach register [dict get $below [lindex $option 0]] {
      if {[dict exists $taken $register]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set next $taken
    foreach register [dict get $below [lindex $option 0]] {
      dict set next $register 1
    }
    set result [spare::deal_from [lrange $order 1 end] [dict replace $chosen $index $option] $next]
    if {$result ne ""} {
      return $result
    }
  }
  return ""
}

proc spare::clock_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "spare: [$inst getName] has no clock pin"
}

# Early and late clock arrivals at each corner. A register whose clock is held off, such as a spare flop,
# has none and is left out.
proc spare::arrivals { names corners } {
  variable registers
  set times {}
  foreach corner $corners {
    foreach name $names {
      lassign [dict get $registers $name] inst iterm pin full_name edges
      with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
      set pairs {}
      foreach line [split $text \n] {
        if {![regexp {^\s*\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge a b c d]} continue
        if {"$clock $edge" ni $edges} continue
        foreach {early late} [list $a $b $c $d] {
          if {$early ne "---" && $late ne "---"} {
            lappend pairs [list $early $late]
          }
        }
      }
      if {[llength $pairs]} {
        dict set times [list $corner $full_name] $pairs
      }
    }
  }
  return $times
}

# arrivals of named registers
proc spare::pick { arrivals names corners } {
  variable registers
  set picked {}
  foreach name $names {
    foreach corner $corners {
      set key [list $corner [lindex [dict get $registers $name] 3]]
      if {[dict exists $arrivals $key]} {
        dict set picked $key [dict get $arrivals $key]
      }
    }
  }
  return $picked
}

# Largest arrival change, {ps corner register}, midway between early and late as the port budgets take
# it, or early or late. A register that lost its arrival counts as an endless change.
proc spare::arrival_change { before after {which middle} } {
  set worst {0 "" ""}
  dict for {key old} $before {
    if {![dict exists $after $key]} {
      return [list Inf {*}$key]
    }
    set pairs [dict get $after $key]
    if {[llength $old] != [llength $pairs]} {
      return [list Inf {*}$key]
    }
    foreach a $old b $pairs {
      switch $which {
        middle { set change [expr {abs([tcl::mathop::+ {*}$b] - [tcl::mathop::+ {*}$a]) / 2}] }
        early { set change [expr {abs([lindex $b 0] - [lindex $a 0])}] }
        late { set change [expr {abs([lindex $b 1] - [lindex $a 1])}] }
      }
      if {$change > [lindex $worst 0]} {
        set worst [list $change {*}$key]
      }
    }
  }
  return $worst
}

# Spares into the loaded block, with its fillers out. The result holds the clusters, the nets new or
# changed, each gate's clock, the old cells that moved and the farthest register.
proc spare::sow { reach span rules free_ports keep tie_loads corners arrivals {grid_reach ""} } {
  variable cluster_cells
  variable tie_master
  set placement [spare::placement]
  spare::check_masters $cluster_cells $tie_master

  # clusters in free sites
  set clusters {}
  foreach point [spare::grid [expr {$grid_reach eq "" ? $reach : $grid_reach}]] {
    lappend clusters [spare::add_cluster [llength $clusters] $point $cluster_cells $tie_master $tie_loads]
  }
  spare::legalize [concat {*}[lmap cluster $clusters {dict get $cluster cells}]]

  # Where the placer pushed a cluster away from a crowded spot, a register may be left out of reach: a
  # cluster more is placed at the farthest such register, up to five times.
  variable registers
  for {set round 0} {$round < 5} {incr round} {
    lassign [spare::reach $clusters] distance far_register
    if {$distance <= $reach} break
    set far [dict filter $registers script {name register} {expr {[lindex $register 3] eq $far_register}}]
    set point [spare::center [lindex [lindex [dict values $far] 0] 0]]
    set cluster [spare::add_cluster [llength $clusters] $point $cluster_cells $tie_master $tie_loads]
    lappend clusters $cluster
    spare::legalize [dict get $cluster cells]
    utl::info FLW 84 "spare: cluster [dict get $cluster index] added at $far_register,\
      [format %.2f $distance] um from the others"
  }
  global_connect

  # ties, gated clocks and clock nets
  set nets {}
  foreach cluster $clusters {
    lappend nets {*}[spare::connect_cluster $cluster]
  }
  set ports [spare::port_registers $free_ports]
  spare::clock_trees
  set clocks [spare::connect_clocks $clusters $rules $reach $span $ports $keep $corners $arrivals]
  dict for {index clock} $clocks {
    lappend nets [lindex $clock 0]
  }
  foreach cluster $clusters {
    spare::hold $cluster
  }
  check_placement
  dict create clusters $clusters nets $nets clocks $clocks moved [spare::moved $placement] \
    reach [spare::reach $clusters]
}

# list of spares
proc spare::write_list { file clusters clocks } {
  set handle [open $file w]
  puts $handle [format "%-22s %-24s %9s %9s  %s" name master x_um y_um clock]
  foreach cluster $clusters {
    foreach inst [dict get $cluster cells] {
      lassign [$inst getLocation] x y
      set clock -
      if {$inst eq [dict get $cluster clock_buffer]} {
        set clock [lindex [dict get $clocks [dict get $cluster index]] 0]
      }
      puts $handle [format "%-22s %-24s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
        [spare::microns $x] [spare::microns $y] $clock]
    }
  }
  close $handle
}

# worst setup and hold slack of each corner
proc spare::slacks { corners } {
  set slacks {}
  foreach corner $corners {
    dict set slacks "setup $corner" [worst_slack -max -scene $corner]
    dict set slacks "hold $corner" [worst_slack -min -scene $corner]
  }
  return $slacks
}

# limit violation counts
proc spare::limit_violations { } {
  dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
