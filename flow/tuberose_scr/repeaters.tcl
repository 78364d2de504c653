read_db $::env(LAYOUT_DB)
foreach file $::env(LAYOUT_LIBERTY) {
  read_liberty $file
}
# Clock membership follows from the clocks alone, so the ideal clocks serve and the port budgets need no
# tree.
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
set block [ord::get_db_block]

proc library_cell { inst } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell eq "" ? "" : [lindex $cell 0]}
}

# buffers and inverters by their function in the library
array set repeater {}
foreach master_cell [get_lib_cells */*] {
  if {[get_property $master_cell is_buffer] || [get_property $master_cell is_inverter]} {
    set repeater([get_name $master_cell]) 1
  }
}
if {![array size repeater]} {
  error "no buffer or inverter in the libraries"
}

proc is_repeater { inst } {
  info exists ::repeater([[$inst getMaster] getName])
}

# Gates that synthesis or repair left without a register's name are passed through, as are the repeaters.
proc is_unnamed { inst } {
  regexp {^(_[0-9]+_|net[0-9]+|remap[0-9]+)$} [$inst getName]
}

proc end_name { name } {
  regsub {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub -all {_[0-9]+$} $name {_#} name
  return $name
}

# named ends on one side of a net, through repeaters and, with gates set, through unnamed gates, up to
# 400 nets; the twelve most frequent
proc cone_ends { net direction gates } {
  set ends [dict create]
  set queue [list $net]
  set seen [dict create [$net getId] 1]
  set visits 0
  while {[llength $queue] && $visits < 400} {
    set queue [lassign $queue net]
    incr visits
    foreach bterm [$net getBTerms] {
      if {($direction eq "up") == ([$bterm getIoType] eq "INPUT")} {
        dict incr ends port:[end_name [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "up" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr ends [end_name [$inst getName]]/[end_name [[$iterm getMTerm] getName]]
        continue
      }
      if {[$master isSequential] || !([is_repeater $inst] || $gates && [is_unnamed $inst])} {
        dict incr ends [end_name [$inst getName]]
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "up" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        if {[dict exists $seen [$next getId]]} continue
        dict set seen [$next getId] 1
        lappend queue $next
      }
    }
  }
  set top {}
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $ends] 0 11] {
    lappend top $name=$count
  }
  expr {[llength $top] ? [join $top ,] : "none"}
}

proc signal_net { inst direction } {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The upstream cone is the same for every repeater of a chain, so it is found once for the net at the
# chain's head.
proc chain_head { net } {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $net
    }
    set input [signal_net $driver input]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "repeater chain without a head at [$net getName]"
}

array set upstream {}
proc upstream_ends { net gates } {
  set head [chain_head $net]
  set key [$head getId],$gates
  if {![info exists ::upstream($key)]} {
    set ::upstream($key) [cone_ends $head up $gates]
  }
  return $::upstream($key)
}

# registers without the clock gates; the tiles and memories are blocks
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set cell [library_cell $inst]
  if {$cell ne "" && [get_property $cell is_sequential]} {
    incr flops
  }
}

# one line a buffer or inverter: name, master, area (um2), on a clock network, ends upstream and
# downstream through repeaters and unnamed gates, and through repeaters alone
set lines {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set outputs [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
  if {![llength $outputs]} {
    error "no output pin of [$inst getName] in the timing graph"
  }
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  set input [signal_net $inst input]
  set output [signal_net $inst output]
  if {$clock || $input eq "NULL" || $output eq "NULL"} {
    set ends {none none none none}
  } else {
    set ends [list [upstream_ends $input 1] [cone_ends $output down 1] [upstream_ends $input 0] \
      [cone_ends $output down 0]]
  }
  lappend lines [format "repeater %s %s %.6f %d %s" [$inst getName] [$master getName] $area $clock [join $ends " "]]
}

set list [open $::env(REPEATER_LIST) w]
puts $list "level [$block getName] flops $flops repeaters [llength $lines]"
foreach line $lines {
  puts $list $line
}
close $list
puts "[llength $lines] buffers and inverters, $flops flops"
