read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set flop_name {u_reset_ctrl.u_sync.meta$_DFF_P_}
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  error "no instance $flop_name"
}
if {![string match SDF* [[$flop getMaster] getName]]} {
  error "$flop_name is a [[$flop getMaster] getName], not a scan flop"
}

proc net_driver { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_port { net } {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc signal_pins { master direction } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Repeaters are told apart by the kit's cell names. A cell of one input and one output that is neither
# a buffer nor an inverter stops the trace, because its polarity is unknown here.
proc repeater_inversion { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if {[llength [signal_pins $master INPUT]] != 1 || [llength [signal_pins $master OUTPUT]] != 1} {
    return {}
  }
  if {[string match INV* $name] || [string match CKINV* $name]} {
    return 1
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    return 0
  }
  error "[$inst getName] ($name) is on a scan path, and its polarity is unknown"
}

# stages from scan_in to scan_out: instance, kind, inversion at its output
proc trace_chain { block index } {
  set start "scan_in\[$index\]"
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set stages {}
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      error "chain $index is open on its way back to $start"
    }
    if {$net in $seen} {
      error "chain $index loops at net [$net getName]"
    }
    lappend seen $net
    set port [input_port $net]
    if {$port ne "NULL"} {
      if {[$port getName] ne $start} {
        error "chain $index starts at [$port getName], not at $start"
      }
      return $stages
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock]} {
      return {}
    }
    if {[string match SDF* [$master getName]]} {
      set stages [linsert $stages 0 [list $inst flop [expr {$pin eq "QN"}]]]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set inversion [repeater_inversion $inst]
    if {$inversion eq ""} {
      error "chain $index passes [$inst getName]/$pin ([$master getName]), neither a repeater nor a scan flop"
    }
    set stages [linsert $stages 0 [list $inst repeater $inversion]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}

# the chain holding the flop, and the inversions on both sides of it
set found {}
foreach index [lsort -integer $chains] {
  set stages [trace_chain $block $index]
  set flops 0
  set position 0
  set before 0
  set after 0
  set output ""
  foreach stage $stages {
    lassign $stage inst kind inversion
    if {$kind eq "flop"} {
      incr flops
    }
    if {$inst eq $flop} {
      set position $flops
      set output [expr {$inversion ? "QN" : "Q"}]
    } elseif {$position} {
      incr after $inversion
    } else {
      incr before $inversion
    }
  }
  if {$position} {
    lappend found [list $index $position $flops $output $before $after]
  }
}
if {[llength $found] != 1} {
  error "$flop_name lies on [llength $found] chains"
}

set file [open $::env(CHAIN_ORDER) w]
puts $file "chain position flops output inversions_before inversions_after"
puts $file [join [lindex $found 0] " "]
close $file
lassign [lindex $found 0] index position flops output before after
puts "$flop_name: chain $index, flop $position of $flops from scan_in, output $output,\
  $before inversions before it and $after after it"
