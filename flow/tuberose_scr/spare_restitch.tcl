namespace eval scan_restitch {}

proc scan_restitch::find_inst { block name } {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "restitch: no cell $name in the block"
  }
  return $inst
}

proc scan_restitch::is_repeater { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  regexp {^(BUF|HB)} [$master getName]
}

# one input and one output: a buffer, a delay cell or an inverter
proc scan_restitch::is_single_stage { inst } {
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

proc scan_restitch::input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_restitch::input_net { inst } {
  set iterm [input_pin $inst]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc scan_restitch::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_restitch::driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_restitch::input_port { net } {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc scan_restitch::box_center { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_restitch::center { inst } {
  box_center [$inst getBBox]
}

proc scan_restitch::distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_restitch::is_port { pin } {
  string match *dbBTerm* $pin
}

proc scan_restitch::pin_point { pin } {
  if {[is_port $pin]} {
    return [box_center [$pin getBBox]]
  }
  center [$pin getInst]
}

proc scan_restitch::pin_name { pin } {
  if {[is_port $pin]} {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc scan_restitch::source_point { net } {
  set port [input_port $net]
  if {$port ne "NULL"} {
    return [pin_point $port]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "restitch: net [$net getName] has no driver"
  }
  center [$driver getInst]
}

# clock port behind a clock pin
proc scan_restitch::clock_port { net } {
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne "NULL"} {
      return [$port getName]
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

proc scan_restitch::flop_clock { inst } {
  clock_port [[$inst findITerm CLK] getNet]
}

# The top's own chains, traced back from their output ports. Each keeps its flops from scan_in to
# scan_out, the net that feeds the first flop, the pin that the last flop feeds on its way to the port,
# and the nets on its path. Chains through a tile are left out.
proc scan_restitch::trace_chains { block } {
  set chains {}
  set chain_of {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set load $bterm
    set tail ""
    set flops {}
    set nets {}
    set seen {}
    set through_block 0
    while 1 {
      if {$net eq "NULL"} {
        error "restitch: scan chain $chain is open at [pin_name $load]"
      }
      if {[dict exists $seen $net]} {
        error "restitch: scan chain $chain loops at net [$net getName]"
      }
      dict set seen $net 1
      lappend nets $net
      set port [input_port $net]
      if {$port ne "NULL"} {
        if {[$port getName] ne "scan_in\[$chain\]"} {
          error "restitch: scan chain $chain starts at [$port getName]"
        }
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "restitch: scan chain $chain stops at net [$net getName]"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set through_block 1
        break
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[dict exists $chain_of $inst]} {
          error "restitch: scan chain $chain passes [$inst getName], which chain [dict get $chain_of $inst] holds"
        }
        dict set chain_of $inst $chain
        if {![llength $flops]} {
          set tail $load
        }
        lappend flops $inst
        set load [$inst findITerm SI]
      } elseif {[is_single_stage $inst]} {
        set load [input_pin $inst]
      } else {
        error "restitch: scan chain $chain runs through [$inst getName]"
      }
      set net [$load getNet]
    }
    if {$through_block || ![llength $flops]} continue
    set flops [lreverse $flops]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set clock [flop_clock [lindex $flops 0]]
    if {$clock eq ""} {
      error "restitch: scan chain $chain has no clock port"
    }
    dict set chains $chain [dict create clock $clock flops $flops head $head head_point [source_point $head] \
      tail $tail nets $nets]
  }
  if {![dict size $chains]} {
    error "restitch: no scan chain of the block's own flops traced"
  }
  return $chains
}

# A synchronizer's first stage takes its data from a flop of another clock and feeds nothing but the
# second stage. Input registers look the same from a port, so a first stage behind a port, such as the
# reset synchronizer's, is known by its name alone.
proc scan_restitch::is_sync_first_stage { inst } {
  if {[regexp {sync[^.]*\.meta} [$inst getName]]} {
    return 1
  }
  set clock [flop_clock $inst]
  set net [[$inst findITerm D] getNet]
  while 1 {
    if {$net eq "NULL" || [input_port $net] ne "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set from [$driver getInst]
    if {[[$from getMaster] isSequential] && ![[$from getMaster] isBlock]} {
      if {[flop_clock $from] eq $clock} {
        return 0
      }
      break
    }
    if {![is_single_stage $from]} {
      return 0
    }
    set net [input_net $from]
  }

  # output loads, shift inputs aside
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    if {[$net getBTermCount]} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$load getMaster] getName]]} continue
      if {[is_single_stage $load]} {
        lappend nets [output_net $load]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] != 1} {
    return 0
  }
  set sink [lindex $sinks 0]
  set second [$sink getInst]
  expr {[[$sink getMTerm] getName] eq "D" && [[$second getMaster] isSequential]
    && [flop_clock $second] eq $clock}
}

proc scan_restitch::net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# scan nets across each cut
proc scan_restitch::crossings { block chains cuts } {
  set dbu [$block getDbUnitsPerMicron]
  set counts [lmap cut $cuts {expr 0}]
  dict for {chain data} $chains {
    foreach net [dict get $data nets] {
      set xs {}
      foreach iterm [$net getITerms] {
        lappend xs [lindex [center [$iterm getInst]] 0]
      }
      foreach bterm [$net getBTerms] {
        lappend xs [lindex [pin_point $bterm] 0]
      }
      set low [tcl::mathfunc::min {*}$xs]
      set high [tcl::mathfunc::max {*}$xs]
      set i 0
      foreach cut $cuts {
        set x [expr {$cut * $dbu}]
        if {$low < $x && $high > $x} {
          lset counts $i [expr {[lindex $counts $i] + 1}]
        }
        incr i
      }
    }
  }
  return $counts
}

# repeaters left without loads
proc scan_restitch::sweep { block net_names } {
  set swept {}
  while {[llength $net_names]} {
    set net [$block findNet [lindex $net_names 0]]
    set net_names [lrange $net_names 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} continue
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_single_stage $inst] || [$inst isDoNotTouch]} continue
    set input [input_net $inst]
    set input_name ""
    if {$input ne "NULL"} {
      set input_name [$input getName]
      lappend net_names $input_name
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName] [$net getName] $input_name]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $swept
}


# pin moves, first pins remembered
proc scan_restitch::reconnect { pin net memory } {
  upvar $memory nets_before
  set old [$pin getNet]
  if {$old eq $net} {
    return ""
  }
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && ![dict exists $nets_before [$touched getName]]} {
      dict set nets_before [$touched getName] [net_pins $touched]
    }
  }
  $pin disconnect
  $pin connect $net
  expr {$old eq "NULL" ? "" : [$old getName]}
}

proc scan_restitch::shift_output { block inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "restitch_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_qn"]
    $pin connect $net
  }
  return $net
}

proc scan_restitch::step_point { data k } {
  if {$k < 0} {
    return [dict get $data head_point]
  }
  if {$k >= [llength [dict get $data flops]]} {
    return [pin_point [dict get $data tail]]
  }
  center [lindex [dict get $data flops] $k]
}

proc scan_restitch::step_name { chain data k } {
  if {$k < 0} {
    return "scan_in\[$chain\]"
  }
  if {$k >= [llength [dict get $data flops]]} {
    return "scan_out\[$chain\]"
  }
  [lindex [dict get $data flops] $k] getName
}

# shift wire of a chain
proc scan_restitch::shift_wire { data } {
  set length 0
  set previous [dict get $data head_point]
  foreach inst [dict get $data flops] {
    set point [center $inst]
    incr length [distance $previous $point]
    set previous $point
  }
  expr {$length + [distance $previous [pin_point [dict get $data tail]]]}
}

# Restitches the named scan flops by location and returns the nets whose pins changed. Each flop leaves
# its chain, and then joins the nearest chain of its clock with room, ahead of the flop where it adds
# the least shift wire. A chain of a clock may hold at most (1 + tolerance) times that clock's mean.
# The cuts, in microns, are optional: the report then counts the scan nets across each before and after.
proc restitch_flops { block names report tolerance {cuts {}} } {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set chains [scan_restitch::trace_chains $block]
  set chains_before $chains
  set old_counts [scan_restitch::crossings $block $chains $cuts]

  # flops to move
  set chain_of {}
  set previous_before {}
  dict for {chain data} $chains {
    set previous "scan_in\[$chain\]"
    foreach inst [dict get $data flops] {
      dict set chain_of $inst $chain
      dict set previous_before $inst $previous
      set previous $inst
    }
  }
  set moving {}
  foreach name $names {
    set inst [scan_restitch::find_inst $block $name]
    if {![dict exists $chain_of $inst]} {
      error "restitch: [$inst getName] is on no scan chain of the block's own flops"
    }
    if {$inst in $moving} {
      error "restitch: [$inst getName] is named twice"
    }
    lappend moving $inst
  }

  # limits by clock
  set totals {}
  set counts {}
  dict for {chain data} $chains {
    dict incr totals [dict get $data clock] [llength [dict get $data flops]]
    dict incr counts [dict get $data clock]
  }
  set means {}
  set limits {}
  dict for {clock total} $totals {
    dict set means $clock [expr {$total / double([dict get $counts $clock])}]
    dict set limits $clock [expr {[dict get $means $clock] * (1 + $tolerance)}]
  }

  # out of the old chains
  set moves {}
  foreach inst $moving {
    set chain [dict get $chain_of $inst]
    set data [dict get $chains $chain]
    set k [lsearch -exact [dict get $data flops] $inst]
    set before [scan_restitch::step_point $data [expr {$k - 1}]]
    set after [scan_restitch::step_point $data [expr {$k + 1}]]
    set point [scan_restitch::center $inst]
    set freed [expr {[scan_restitch::distance $before $point] + [scan_restitch::distance $point $after]
      - [scan_restitch::distance $before $after]}]
    dict set moves $inst [list $chain [scan_restitch::step_name $chain $data [expr {$k - 1}]] \
      [scan_restitch::step_name $chain $data [expr {$k + 1}]] $freed]
    dict set chains $chain flops [lreplace [dict get $data flops] $k $k]
  }

  # nearest flop of each chain
  set nearest {}
  foreach inst $moving {
    set clock [scan_restitch::flop_clock $inst]
    if {$clock eq ""} {
      error "restitch: [$inst getName] has no clock port"
    }
    set point [scan_restitch::center $inst]
    dict for {chain data} $chains {
      if {[dict get $data clock] ne $clock || ![llength [dict get $data flops]]} continue
      set gaps [lmap other [dict get $data flops] {scan_restitch::distance [scan_restitch::center $other] $point}]
      dict set nearest $inst $chain [tcl::mathfunc::min {*}$gaps]
    }
    if {![dict exists $nearest $inst]} {
      error "restitch: no scan chain of clock $clock for [$inst getName]"
    }
  }

  # in again, nearest flop first
  set waiting $moving
  while {[llength $waiting]} {
    set best ""
    foreach inst $waiting {
      dict for {chain gap} [dict get $nearest $inst] {
        set length [llength [dict get $chains $chain flops]]
        if {$length + 1 > [dict get $limits [dict get $chains $chain clock]]} continue
        if {$best eq "" || $gap < $best_gap} {
          set best $inst
          set best_chain $chain
          set best_gap $gap
        }
      }
    }
    if {$best eq ""} {
      set inst [lindex $waiting 0]
      error "restitch: no chain of [scan_restitch::flop_clock $inst] has room for [$inst getName] within\
        [expr {$tolerance * 100}]% of the mean length"
    }
    set inst $best
    set chain $best_chain
    set waiting [lsearch -all -inline -not -exact $waiting $inst]

    set data [dict get $chains $chain]
    set point [scan_restitch::center $inst]
    set best_k -1
    for {set k 0} {$k < [llength [dict get $data flops]]} {incr k} {
      set before [scan_restitch::step_point $data [expr {$k - 1}]]
      set after [scan_restitch::step_point $data $k]
      set added [expr {[scan_restitch::distance $before $point] + [scan_restitch::distance $point $after]
        - [scan_restitch::distance $before $after]}]
      if {$best_k < 0 || $added < $best_added} {
        set best_k $k
        set best_added $added
      }
    }
    dict set moves $inst [concat [dict get $moves $inst] [list $chain \
      [scan_restitch::step_name $chain $data [expr {$best_k - 1}]] \
      [scan_restitch::step_name $chain $data $best_k] $best_added]]
    dict set chains $chain flops [linsert [dict get $data flops] $best_k $inst]

    foreach other $waiting {
      if {[dict exists $nearest $other $chain]} {
        set gap [scan_restitch::distance [scan_restitch::center $other] $point]
        if {$gap < [dict get $nearest $other $chain]} {
          dict set nearest $other $chain $gap
        }
      }
    }
  }

  # longest chain by clock
  set longest {}
  dict for {chain data} $chains {
    set clock [dict get $data clock]
    set length [llength [dict get $data flops]]
    if {![dict exists $longest $clock] || $length > [dict get $longest $clock]} {
      dict set longest $clock $length
    }
  }
  dict for {clock length} $longest {
    if {$length > [dict get $limits $clock]} {
      error "restitch: the longest chain of $clock holds $length flops, over the limit of\
        [format %.2f [dict get $limits $clock]]"
    }
  }

  # no chain may end on a synchronizer's first stage
  set first_stages {}
  dict for {chain data} $chains {
    if {![llength [dict get $data flops]]} {
      error "restitch: scan chain $chain would hold no flop"
    }
    set k 0
    foreach inst [dict get $data flops] {
      incr k
      if {[scan_restitch::is_sync_first_stage $inst]} {
        lappend first_stages [list $chain $k [llength [dict get $data flops]] [$inst getName]]
      }
    }
    set last [lindex [dict get $data flops] end]
    if {[scan_restitch::is_sync_first_stage $last]} {
      error "restitch: scan chain $chain would end on [$last getName], a synchronizer's first stage"
    }
  }

  # The edit: a flop whose predecessor changed takes the predecessor's output directly, and the
  # repeaters of the old stitch go once they drive nothing. Moved flops put in between two flops that
  # stay take the net of the second, so that the repeaters of that pair stay too, and a new first flop
  # takes the net of the old one, so that the input port keeps its buffer.
  set shift_before {}
  dict for {chain data} $chains_before {
    foreach inst [dict get $data flops] {
      dict set shift_before $inst [[$inst findITerm SI] getNet]
    }
  }
  set nets_before {}
  set loose {}
  set placed {}
  dict for {chain data} $chains {
    set previous "scan_in\[$chain\]"
    set flops [dict get $data flops]
    set k 0
    foreach inst $flops {
      incr k
      if {[dict get $previous_before $inst] ne $previous} {
        set next ""
        if {$inst in $moving} {
          foreach next [lrange $flops $k end] {
            if {$next ni $moving} break
          }
        }
        if {[string match scan_in* $previous]} {
          set net [dict get $data head]
        } elseif {$next ne "" && $next ni $moving && [dict get $previous_before $next] eq $previous} {
          set net [dict get $shift_before $next]
        } else {
          set net [scan_restitch::shift_output $block $previous]
        }
        lappend loose [scan_restitch::reconnect [$inst findITerm SI] $net nets_before]
        dict set placed $inst 1
      }
      set previous $inst
    }
    if {$previous ne [lindex [dict get $chains_before $chain flops] end]} {
      lappend loose [scan_restitch::reconnect [dict get $data tail] [scan_restitch::shift_output $block $previous] \
        nets_before]
    }
  }

  # A moved flop takes the scan enable of the nearest flop that stays, since the enable of its old
  # place can lie across the die.
  set enables {}
  foreach inst $moving {
    if {![dict exists $placed $inst]} continue
    set point [scan_restitch::center $inst]
    set best ""
    foreach other [dict get $chains [lindex [dict get $moves $inst] 4] flops] {
      if {$other in $moving} continue
      set gap [scan_restitch::distance [scan_restitch::center $other] $point]
      if {$best eq "" || $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    set enable [[$best findITerm SE] getNet]
    set old_enable [scan_restitch::reconnect [$inst findITerm SE] $enable nets_before]
    if {$old_enable ne ""} {
      dict set enables $inst [list $old_enable [$enable getName]]
      lappend loose $old_enable
    }
  }
  set swept [scan_restitch::sweep $block [lsearch -all -inline -not -exact $loose ""]]

  # trace against the plan
  set chains_after [scan_restitch::trace_chains $block]
  dict for {chain data} $chains {
    if {![dict exists $chains_after $chain]
        || [dict get $chains_after $chain flops] ne [dict get $data flops]} {
      error "restitch: scan chain $chain traced after the edit is not the planned one"
    }
  }

  # nets whose pins changed
  set touched {}
  set removed {}
  dict for {name pins} $nets_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend removed $name
    } elseif {[scan_restitch::net_pins $net] ne $pins} {
      lappend touched $name
    }
  }
  foreach entry $swept {
    lassign $entry - - net_name input_name
    if {$net_name ni $removed} {
      lappend removed $net_name
    }
    if {$input_name ne "" && $input_name ni $touched && [$block findNet $input_name] ne "NULL"} {
      lappend touched $input_name
    }
  }

  # report
  puts $report "scan restitch: [llength $moving] flops, each into the nearest chain of its clock with room,\
    ahead of the flop where it adds the least wire; neighbours as each step found them, wire as the\
    Manhattan distance between cell centers"
  foreach inst $moving {
    lassign [dict get $moves $inst] old old_before old_after freed new new_before new_after added
    puts $report "  [$inst getName][expr {[dict exists $placed $inst] ? "" : ", back in its place"}]"
    puts $report [format "    out of chain %-3s between %s and %s, %.1f um freed" \
      $old $old_before $old_after [expr {$freed / $dbu}]]
    puts $report [format "    into chain %-5s between %s and %s, %.1f um added" \
      $new $new_before $new_after [expr {$added / $dbu}]]
    if {[dict exists $enables $inst]} {
      puts $report "    scan enable from [join [dict get $enables $inst] { to }]"
    }
  }
  puts $report "repeaters swept from the old stitch: [llength $swept]"
  foreach entry $swept {
    puts $report [format "  %-40s %-24s %s" {*}[lrange $entry 0 2]]
  }
  puts $report "chains, flops and shift wire in um"
  puts $report [format "  %-5s %-6s %6s %6s %9s %9s" chain clock before after before after]
  dict for {chain data} $chains {
    set old [dict get $chains_before $chain]
    puts $report [format "  %-5s %-6s %6d %6d %9.1f %9.1f" $chain [dict get $data clock] \
      [llength [dict get $old flops]] [llength [dict get $data flops]] \
      [expr {[scan_restitch::shift_wire $old] / $dbu}] [expr {[scan_restitch::shift_wire $data] / $dbu}]]
  }
  puts $report "longest chain against [format %.2f [expr {1 + $tolerance}]] times the mean, by clock"
  dict for {clock mean} $means {
    set length [dict get $longest $clock]
    puts $report [format "  %-6s %d chains, mean %.2f, limit %.2f, longest %d, %+.2f%% of the mean" \
      $clock [dict get $counts $clock] $mean [dict get $limits $clock] $length [expr {($length / $mean - 1) * 100}]]
  }
  puts $report "synchronizer first stages on the chains"
  foreach entry $first_stages {
    puts $report [format "  chain %-3s flop %4d of %4d  %s" {*}$entry]
  }
  puts $report "last flops, none a synchronizer's first stage"
  dict for {chain data} $chains {
    puts $report "  chain $chain ends on [[lindex [dict get $data flops] end] getName]"
  }
  if {[llength $cuts]} {
    set new_counts [scan_restitch::crossings $block $chains_after $cuts]
    puts $report "scan nets across the cuts, before and after"
    foreach cut $cuts old $old_counts new $new_counts {
      puts $report [format "  x = %6.1f um  %4d  %4d" $cut $old $new]
    }
  }
  puts $report "nets with changed pins: [llength $touched], nets removed: [llength $removed]"
  return $touched
}
