proc is_spare { inst } {
  string match spare_* [$inst getName]
}

proc spare_net_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers port
    }
  }
  return $drivers
}

proc spare_master_of { driver } {
  expr {$driver eq "port" ? "" : [[$driver getMaster] getName]}
}

# A buffer whose output reaches spare clock gates' clock pins alone feeds its cluster's clock.
proc spare_clock_feed { inst } {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set gates 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set owner [$other getInst]
      if {![is_spare $owner] || ![string match ICG* [[$owner getMaster] getName]] \
          || [[$other getMTerm] getName] ne "CLK"} {
        return 0
      }
      incr gates
    }
  }
  expr {$gates > 0}
}

# A spare cell ties every input low and leaves every output open, apart from its cluster's clock: a
# buffer takes a clock of the design and feeds the gate, and the spare flops take the gate's output. An
# output may reach other spare cells, whose inputs are judged in their turn. The list is empty for a
# cell that keeps the rule.
proc spare_faults { inst } {
  set master [[$inst getMaster] getName]
  set feed [spare_clock_feed $inst]
  set faults {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        lappend faults "$pin drives port [$bterm getName]"
      }
      foreach other [$net getITerms] {
        if {![is_spare [$other getInst]]} {
          lappend faults "$pin reaches [[$other getInst] getName]"
        }
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {$net eq "NULL"} {
      lappend faults "$pin open"
      continue
    }
    set drivers [spare_net_drivers $net]
    if {($feed || [string match ICG* $master]) && ($feed || $pin eq "CLK")} {
      if {![llength $drivers]} {
        lappend faults "$pin on [$net getName], which nothing drives"
      }
    } elseif {[regexp {^((ASYNC_)?DFF|SDF)} $master] && $pin eq "CLK"} {
      set gated 0
      foreach driver $drivers {
        if {[string match ICG* [spare_master_of $driver]] && [is_spare $driver]} {
          set gated 1
        }
      }
      if {!$gated} {
        lappend faults "$pin on [$net getName], not from a spare clock gate"
      }
    } else {
      set tied 0
      foreach driver $drivers {
        if {[regexp {^TIE(LO|HI)} [spare_master_of $driver]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend faults "$pin untied, on [$net getName]"
      }
    }
  }
  return $faults
}

# every spare cell of a block with its faults
proc spare_cells { block } {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      dict set spares [$inst getName] [spare_faults $inst]
    }
  }
  return $spares
}

proc accepted_spares { spares } {
  dict filter $spares value {}
}

proc spare_fault_lines { spares } {
  set lines {}
  dict for {name faults} $spares {
    foreach fault $faults {
      lappend lines "$name $fault"
    }
  }
  return $lines
}

proc write_spare_faults { report spares } {
  foreach line [spare_fault_lines $spares] {
    puts $report "spare_fault $line"
  }
}
