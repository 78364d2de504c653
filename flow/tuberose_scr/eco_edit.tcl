read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)
set report [open $::env(ECO_REPORT) w]
set dbu [$block getDbUnitsPerMicron]

proc nets_of { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
set nets_before [nets_of $block]

proc db_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed top"
  }
  return $inst
}

proc is_repeater { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  regexp {^(BUF|HB)} [$master getName]
}

# one input and one output: a buffer, a delay cell or an inverter
proc is_single_stage { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the clock port behind a clock pin, through clock gates and repeaters
proc clock_port { net } {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst] || [string match INV* [[$inst getMaster] getName]]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Leaf nets of a clock below a root net, through clock buffers only: nets that reach a flop or a clock
# gate. A new flop or gate takes the nearest one.
proc clock_leaves { root } {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[regexp {^(SDF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf { leaves point } {
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set place [center [$driver getInst]]
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf found"
  }
  return $best
}

# an existing net of the routed top, by the reference that the cone data gives
proc existing_net { ref } {
  set block [ord::get_db_block]
  lassign $ref kind name inst pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      # an input port's own buffer feeds the logic
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [output_net [[lindex $loads 0] getInst]]
      }
      return $net
    }
    register - macro {
      set iterm [[find_inst $name] findITerm $inst]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $name/$inst"
      }
      return [$iterm getNet]
    }
    old {
      set net [$block findNet [db_name $name]]
      if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [[$driver getInst] getName] eq [db_name $inst] && [[$driver getMTerm] getName] eq $pin} {
          return $net
        }
      }
      set cell [$block findInst [db_name $inst]]
      if {$cell ne "NULL" && [[$cell findITerm $pin] getNet] ne "NULL"} {
        return [[$cell findITerm $pin] getNet]
      }
      error "eco: neither net $name nor its driver $inst/$pin is in the routed top"
    }
  }
  error "eco: reference $ref names no existing net"
}

# new cells and nets
set new_nets {}
proc new_net { name } {
  global new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name "eco_$name"]]
    if {$net eq "NULL"} {
      error "eco: net eco_$name exists already"
    }
    dict set new_nets $name $net
  }
  dict get $new_nets $name
}

# A tie cell that only holds a clock gate's test enable is not copied, because that pin goes on scan_en.
set tie_outputs {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[regexp {^TIE(LO|HI)} $master]} {
    foreach connection $pins {
      dict set tie_outputs [lindex $connection 1 1] $name
    }
  }
}
set held_ties {}
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach connection $pins {
    lassign $connection pin ref
    if {[lindex $ref 0] eq "new" && [dict exists $tie_outputs [lindex $ref 1]]
        && !([string match ICG* $master] && $pin eq "SE")} {
      lappend held_ties [dict get $tie_outputs [lindex $ref 1]]
    }
  }
}
set skipped_ties {}
set skipped_nets {}
dict for {net_name tie} $tie_outputs {
  if {[lsearch $held_ties $tie] < 0} {
    lappend skipped_ties $tie
    lappend skipped_nets $net_name
  }
}

set flops {}
set gates {}
set cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[lsearch $skipped_ties $name] >= 0} continue
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge size]} {
    set master SDF$edge$size
    set cell_name [db_name $name]
    set kind flop
  } else {
    set cell_name [db_name "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    set kind [expr {[string match ICG* $master] ? "gate" : "logic"}]
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object $cell_name]
  if {$inst eq "NULL"} {
    error "eco: cell $cell_name exists already"
  }
  dict set cells $name [list $inst $kind $pins]
  if {$kind eq "flop"} {
    lappend flops $name
  } else {
    lappend gates $name
  }
}

# points that each new cell joins: the driver of each input and the loads of each output
proc anchor_points { pins } {
  global new_nets
  set points {}
  foreach connection $pins {
    lassign $connection pin ref
    lassign $ref kind
    if {$kind in {clock gate const}} continue
    if {$kind eq "new"} continue
    set net [existing_net $ref]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend points [center [$driver getInst]]
    }
  }
  return $points
}

# targets: the changed registers take their new data from the new cones
set loads_of_new {}
foreach target $eco_targets {
  lassign $target name pin ref
  lassign $ref kind net_name
  if {$kind eq "new"} {
    dict lappend loads_of_new $net_name [center [find_inst $name]]
  }
}

# first places: each cell at the mean of what it joins, repeated so that chains of new cells settle
set places {}
foreach name [concat $gates $flops] {
  lassign [dict get $cells $name] inst kind pins
  dict set places $name [anchor_points $pins]
}
set location {}
for {set round 0} {$round < 30} {incr round} {
  foreach name [concat $gates $flops] {
    lassign [dict get $cells $name] inst kind pins
    set points [dict get $places $name]
    foreach connection $pins {
      lassign $connection pin ref
      lassign $ref ref_kind net_name
      if {$ref_kind ne "new"} continue
      if {[dict exists $loads_of_new $net_name]} {
        lappend points {*}[dict get $loads_of_new $net_name]
      }
      foreach other [concat $gates $flops] {
        if {$other eq $name || ![dict exists $location $other]} continue
        foreach other_connection [lindex [dict get $cells $other] 2] {
          if {[lindex $other_connection 1] eq $ref} {
            lappend points [dict get $location $other]
          }
        }
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set location $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
# the last gate of a changed register's new data stands beside that register
foreach name $gates {
  lassign [dict get $cells $name] inst kind pins
  foreach connection $pins {
    lassign $connection pin ref
    if {[lindex $ref 0] ne "new" || ![dict exists $loads_of_new [lindex $ref 1]]} continue
    set loads [dict get $loads_of_new [lindex $ref 1]]
    if {[llength $loads] == 1} {
      dict set location $name [lindex $loads 0]
    }
  }
}
foreach name [concat $gates $flops] {
  if {![dict exists $location $name]} {
    error "eco: cell $name joins nothing that is placed"
  }
}
# Each new cell then moves to the point, among those of the pins that it joins, that adds the fewest nets
# across the band zones' worst cuts, and then the least wire. A net counts as added where it did not
# cross that cut before the edit, so new logic stands on the side of the wires that already cross.
set net_pins {}
set cell_nets {}
set gate_sinks {}
set net_cells {}
foreach name [concat $gates $flops] {
  lassign [dict get $cells $name] inst kind pins
  foreach connection $pins {
    lassign $connection pin ref
    lassign $ref ref_kind net_name
    if {$ref_kind eq "gate"} {
      # a gated clock joins the gate's output net, where the new flops' own leaf buffer will hang
      set key "old clock_$net_name"
      if {![dict exists $net_pins $key]} {
        set output [[[find_inst $net_name] findITerm GCLK] getNet]
        dict set net_pins $key [lmap iterm [$output getITerms] {center [$iterm getInst]}]
        dict set gate_sinks $key {}
        foreach leaf [clock_leaves $output] {
          foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
              dict lappend gate_sinks $key [center [$iterm getInst]]
            }
          }
        }
      }
      dict lappend net_cells $key $name
      dict lappend cell_nets $name $key
      continue
    }
    if {$ref_kind in {clock const} || ($kind eq "gate" && $pin eq "SE")} continue
    if {$ref_kind eq "new"} {
      set key "new $net_name"
      if {![dict exists $net_pins $key]} {
        dict set net_pins $key [expr {[dict exists $loads_of_new $net_name] ? [dict get $loads_of_new $net_name] : {}}]
      }
    } else {
      set net [existing_net $ref]
      set key "old [$net getName]"
      if {![dict exists $net_pins $key]} {
        dict set net_pins $key [lmap iterm [$net getITerms] {center [$iterm getInst]}]
      }
    }
    dict lappend net_cells $key $name
    dict lappend cell_nets $name $key
  }
}
# a new flop behind an existing gate starts among the registers of that gate
foreach name $flops {
  foreach key [dict get $cell_nets $name] {
    if {![string match "old clock_*" $key]} continue
    set sinks [dict get $gate_sinks $key]
    if {![llength $sinks]} continue
    set x 0
    set y 0
    foreach point $sinks {
      set x [expr {$x + [lindex $point 0] / double([llength $sinks])}]
      set y [expr {$y + [lindex $point 1] / double([llength $sinks])}]
    }
    dict set location $name [list $x $y]
  }
}
set cuts [lmap cut $::env(ECO_ZONE_CUTS) {expr {$cut * $dbu}}]
proc span { points } {
  set xs [lmap point $points {lindex $point 0}]
  if {![llength $xs]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
proc net_cost { key } {
  global net_pins net_cells location cuts
  set fixed [dict get $net_pins $key]
  set points $fixed
  foreach name [lsort -unique [dict get $net_cells $key]] {
    lappend points [dict get $location $name]
  }
  set before [span $fixed]
  set after [span $points]
  set cost 0
  foreach cut $cuts {
    set crossed [expr {[llength $before] && [lindex $before 0] < $cut && [lindex $before 1] > $cut && [lindex $key 0] eq "old"}]
    if {!$crossed && [lindex $after 0] < $cut && [lindex $after 1] > $cut} {
      incr cost 1000000000
    }
  }
  set ys [lmap point $points {lindex $point 1}]
  expr {$cost + [lindex $after 1] - [lindex $after 0] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
for {set round 0} {$round < 4} {incr round} {
  foreach name [concat $gates $flops] {
    set keys [lsort -unique [dict get $cell_nets $name]]
    set candidates [list [dict get $location $name]]
    foreach key $keys {
      lappend candidates {*}[dict get $net_pins $key]
      foreach other [dict get $net_cells $key] {
        lappend candidates [dict get $location $other]
      }
    }
    set best ""
    foreach candidate [lsort -unique $candidates] {
      dict set location $name $candidate
      set cost 0
      foreach key $keys {
        set cost [expr {$cost + [net_cost $key]}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    dict set location $name $best
  }
}
set added_crossings 0
set crossing_nets {}
foreach key [dict keys $net_pins] {
  set count [expr {int([net_cost $key] / 1000000000)}]
  if {$count} {
    incr added_crossings $count
    lappend crossing_nets "[lindex $key 1] ($count)"
  }
}


# connections of the new cells but their clocks, which wait for the placement
set clock_pins {}
set clock_report {}
foreach name [concat $gates $flops] {
  lassign [dict get $cells $name] inst kind pins
  set point [dict get $location $name]
  foreach connection $pins {
    lassign $connection pin ref
    lassign $ref ref_kind net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {$kind eq "gate" && $pin eq "SE"} continue
    switch $ref_kind {
      new {
        if {[lsearch $skipped_nets $net_name] >= 0} continue
        set net [new_net $net_name]
      }
      clock - gate {
        lappend clock_pins [list $inst $pin $ref_kind $net_name]
        continue
      }
      const {
        error "eco: $name/$pin is tied to $net_name, which the edit does not cover"
      }
      default {
        set net [existing_net $ref]
      }
    }
    $iterm connect $net
  }
}
foreach {net_name net} $new_nets {
  if {[driver_of $net] eq "NULL"} {
    error "eco: new net eco_$net_name has no driver"
  }
}

# changed registers take their new data, and what fed them alone is swept
set loose {}
foreach target $eco_targets {
  lassign $target name pin ref
  lassign $ref kind net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$kind eq "new"} {
    set net [new_net $net_name]
  } elseif {$kind in {clock gate}} {
    error "eco: $name changes its clock, which the edit does not cover"
  } else {
    set net [existing_net $ref]
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend loose [$old getName]
  }
}
set swept {}
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  if {[llength $outputs] > 1} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loose [[$iterm getNet] getName]
    }
  }
  lappend swept [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Placement: new cells at their points, and the placer legalizes them alone while every other cell is
# locked. The fill goes first and comes back after routing.
remove_fillers
foreach name [concat $gates $flops] {
  lassign [dict get $cells $name] inst
  lassign [dict get $location $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
        set members [$region getRegionInsts]
        if {[llength $members] && [[lindex $members 0] getGroup] ne "NULL"} {
          [[lindex $members 0] getGroup] addInst $inst
        }
      }
    }
  }
}
set new_insts [lmap name [concat $gates $flops] {lindex [dict get $cells $name] 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moves {}
set far {}
foreach name [concat $gates $flops] {
  lassign [dict get $cells $name] inst
  set move [expr {[distance [center $inst] [dict get $location $name]] / double($dbu)}]
  lappend moves $move
  if {$move > 10} {
    lappend far [list [$inst getName] [format %.1f $move] {*}[lmap value [dict get $location $name] {format %.1f [expr {$value / double($dbu)}]}] {*}[lmap value [center $inst] {format %.1f [expr {$value / double($dbu)}]}]]
  }
}
check_placement


# Clocks: a cell on an ungated clock takes the nearest leaf of that clock's tree. New flops behind an
# existing gate get a leaf buffer of their own beside them, a copy of that gate's nearest leaf buffer on
# the same input, so that the old leaf keeps its load and slew and the new flops its arrival.
set gated {}
foreach entry $clock_pins {
  lassign $entry inst pin kind net_name
  if {$kind eq "gate"} {
    dict lappend gated $net_name $inst
    continue
  }
  set root [[$block findBTerm $net_name] getNet]
  set net [nearest_leaf [clock_leaves $root] [center $inst]]
  [$inst findITerm $pin] connect $net
  lappend clock_report [list [$inst getName] $pin [$net getName]]
}
set leaf_buffers {}
dict for {gate_name sinks} $gated {
  set x 0
  set y 0
  foreach inst $sinks {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx / [llength $sinks]}]
    set y [expr {$y + $cy / [llength $sinks]}]
  }
  set root [[[find_inst $gate_name] findITerm GCLK] getNet]
  set leaf [nearest_leaf [clock_leaves $root] [list $x $y]]
  set leaf_driver [[driver_of $leaf] getInst]
  if {$leaf eq $root} {
    set net $root
  } else {
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] [db_name "eco_clkbuf_[regsub -all {[^A-Za-z0-9_]} $gate_name _]"]]
    set net [odb::dbNet_create $block [db_name "eco_clknet_[regsub -all {[^A-Za-z0-9_]} $gate_name _]"]]
    [$buffer findITerm A] connect [input_net $leaf_driver]
    [$buffer findITerm Y] connect $net
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
  }
  foreach inst $sinks {
    [$inst findITerm CLK] connect $net
    lappend clock_report [list [$inst getName] CLK [$net getName]]
  }
}
if {[llength $leaf_buffers]} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  foreach inst [lsearch -all -inline -not -exact $new_insts ""] {
    if {[lsearch -exact $leaf_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [concat $locked $new_insts] {
    $inst setPlacementStatus PLACED
  }
}

# clock gates: test enable on the scan enable of the nearest existing gate
foreach name $gates {
  lassign [dict get $cells $name] inst kind
  if {$kind ne "gate"} continue
  set point [center $inst]
  set best ""
  foreach other [$block getInsts] {
    if {![string match ICG* [[$other getMaster] getName]] || $other eq $inst} continue
    set enable [[$other findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    set gap [distance [center $other] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $enable
      set best_distance $gap
    }
  }
  [$inst findITerm SE] connect $best
  puts $report "clock gate [$inst getName]: CLK on [[[$inst findITerm CLK] getNet] getName],\
    SE on [$best getName]"
}

# Scan: the top's own chains are traced back from their output ports, so that each new flop joins a chain
# of its clock and the chains of a clock stay within one flop of each other, as the stitching left them.
set chain_of {}
set chain_flops {}
set chain_clock {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set members {}
  set through_block 0
  while {$net ne "NULL"} {
    if {[llength [lmap port [$net getBTerms] {expr {[$port getIoType] eq "INPUT" ? $port : [continue]}}]]} break
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco: scan chain $chain stops at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set through_block 1
      break
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[dict exists $chain_of [$inst getName]]} {
        error "eco: scan chain $chain passes [$inst getName] twice"
      }
      lappend members $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_single_stage $inst]} {
      set net [input_net $inst]
    } else {
      error "eco: scan chain $chain runs through [$inst getName]"
    }
  }
  if {$through_block || ![llength $members]} continue
  foreach inst $members {
    dict set chain_of [$inst getName] $chain
  }
  dict set chain_flops $chain $members
  dict set chain_clock $chain [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
}
if {![dict size $chain_flops]} {
  error "eco: no scan chain of the top's own flops traced"
}

# Each clock's chains may grow to one flop over the mean length that they will have, and the pairs of new
# flop and chain are taken nearest first.
set new_by_clock {}
foreach name $flops {
  lassign [dict get $cells $name] inst
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "eco: [$inst getName] has no clock port"
  }
  dict lappend new_by_clock $port $name
}
set room {}
set chain_lengths_before {}
dict for {port names} $new_by_clock {
  set chains [lmap {chain clock} $chain_clock {expr {$clock eq $port ? $chain : [continue]}}]
  if {![llength $chains]} {
    error "eco: no scan chain of clock $port"
  }
  set total [llength $names]
  foreach chain $chains {
    incr total [llength [dict get $chain_flops $chain]]
    dict set chain_lengths_before $chain [llength [dict get $chain_flops $chain]]
  }
  set longest [expr {($total + [llength $chains] - 1) / [llength $chains]}]
  foreach chain $chains {
    dict set room $chain [expr {$longest - [llength [dict get $chain_flops $chain]]}]
  }
}
set pairs {}
foreach name $flops {
  lassign [dict get $cells $name] inst
  set point [center $inst]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict for {chain members} $chain_flops {
    if {[dict get $chain_clock $chain] ne $port} continue
    set best ""
    foreach other $members {
      set gap [distance [center $other] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $other
        set best_distance $gap
      }
    }
    lappend pairs [list $best_distance $name $chain $best]
  }
}
set stitched {}
set placed_in {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap name chain best
  if {[dict exists $placed_in $name] || [dict get $room $chain] <= 0} continue
  dict set placed_in $name $chain
  dict incr room $chain -1
  lassign [dict get $cells $name] inst
  set shift_in [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net "[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $shift_in
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  lappend stitched [list [$inst getName] $chain [$best getName] [format %.1f [expr {$gap / double($dbu)}]]]
}
foreach name $flops {
  if {![dict exists $placed_in $name]} {
    error "eco: no room in the chains for $name"
  }
}

# nets whose pins changed, for the routing stage
set nets_after [nets_of $block]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
set gone 0
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name]} {
    incr gone
  }
}
set handle [open $::env(ECO_TOUCHED) w]
puts $handle [join $touched \n]
close $handle
set handle [open $::env(ECO_NEW_CELLS) w]
puts $handle [join [lmap inst $new_insts {$inst getName}] \n]
close $handle

# report
puts $report "cells added: [llength $new_insts] ([llength $flops] scan flops, [llength $gates] gates),\
  [llength $skipped_ties] tie cells left out"
set kinds {}
foreach inst $new_insts {
  dict incr kinds [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $kinds]] {
  puts $report [format "  %-28s %4d" $master [dict get $kinds $master]]
}
puts $report "registers whose data changed: [llength $eco_targets]"
puts $report "nets added across the zone cuts at x = [join $::env(ECO_ZONE_CUTS) {, }] um, by pin spans before legalization: $added_crossings"
puts $report "  [join $crossing_nets {, }]"
puts $report "nets with new pins: [llength $touched], nets removed: $gone"
puts $report "cells swept: [llength $swept]"
foreach cell $swept {
  puts $report [format "  %-40s %s" {*}$cell]
}
puts $report [format "legalization moved the new cells by %.2f um on average and %.2f um at most" \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [expr "max([join $moves ,])"]]
foreach entry [lsort -real -decreasing -index 1 $far] {
  puts $report [format "  %-36s moved %6s um from (%s, %s) to (%s, %s)" {*}$entry]
}
puts $report "clocks of the new cells"
foreach entry $clock_report {
  puts $report [format "  %-44s %-4s on %s" {*}$entry]
}
puts $report "scan: each new flop ahead of an existing flop of its clock, in chains that stay within one flop"
foreach entry $stitched {
  puts $report [format "  %-44s chain %-3s ahead of %-44s %6s um" {*}$entry]
}
dict for {chain before} $chain_lengths_before {
  set added [llength [lmap entry $stitched {expr {[lindex $entry 1] == $chain ? 1 : [continue]}}]]
  puts $report [format "  chain %-3s %-5s %4d flops, %d added" $chain [dict get $chain_clock $chain] [expr {$before + $added}] $added]
}
close $report
puts [exec cat $::env(ECO_REPORT)]

write_db $::env(ECO_OUT_DB)
