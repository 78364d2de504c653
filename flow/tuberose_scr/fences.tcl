source [file join [file dirname [info script]] outline.tcl]

# registers are found by what they connect to, through any buffers and inverters on the way
proc is_repeater { inst } {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

proc loading_registers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loading_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc driving_register { net } {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driving_register [$input getNet]]
        }
      }
    }
  }
  return {}
}

proc fence { name box insts } {
  set insts [lsort -unique $insts]
  if {![llength $insts]} {
    utl::error FLW 6 "fence $name has no registers"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 7 "fence $name: [llength $insts] registers"
}

set block [ord::get_db_block]
set rows_lo [expr {$band_lo + $tile_halo}]
set rows_hi [expr {$band_hi - $tile_halo}]

# stream registers at the edges, write stream in the upper half and read stream in the lower, as their pins
# those that take a stream input go west, those that drive a stream output east
# without the fences the placer drew the read path's output register to its input register at the west
# edge and left a 400 um wire to the east pins
set registers {wr_in {} rd_in {} wr_out {} rd_out {}}
foreach bterm [$block getBTerms] {
  if {![regexp {^((wr|rd)_(in|out))_t(data|user|last|valid)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set stream [lindex [regexp -inline {^(wr|rd)_(in|out)} [$bterm getName]] 0]
  if {[$bterm getIoType] eq "INPUT"} {
    dict lappend registers $stream {*}[loading_registers [$bterm getNet]]
  } else {
    dict lappend registers $stream {*}[driving_register [$bterm getNet]]
  }
}

proc named { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# H_win of the write-back beat is formed beside the output data and crosses to the neighbor-state write
# register in the next cycle
dict lappend registers wr_out {*}[named {u_writeback.high_winner*}]

# the read path's band register sits beside its keystream fabric at the east edge; left free, it sat in
# the hub, and the fabric's 256 results crossed 230 um to the output register
dict lappend registers rd_out {*}[named {u_read_path.band_*}]

# the input stages behind the stream registers, with their ready registers, the neighbor-state read
# request and the admission view
# the move register is left to cross the band towards the hub
set write_input [lmap inst [named {u_write_input.*}] {
  if {[string match u_write_input.move_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
dict lappend registers wr_in {*}$write_input
dict lappend registers rd_in {*}[named {u_read_path.rd_in_tready* u_read_path.input_* u_read_path.seed_*}]

# the fences leave a strip at the west edge for the port buffers and the skid multiplexers, which the
# placer keeps out of a fence: fenced to the edge, they sat east of it and every beat crossed the fence
# edge three times
set port_strip 8.0
fence write_in [list $port_strip $band_mid $west_io_hi $rows_hi] [dict get $registers wr_in]
fence read_in [list $port_strip $rows_lo $west_io_hi $band_mid] [dict get $registers rd_in]
fence write_out [list $east_io_x $band_mid $die_w $rows_hi] [dict get $registers wr_out]
fence read_out [list $east_io_x $rows_lo $die_w $band_mid] [dict get $registers rd_out]


# The core reset's synchronizer and its test bypass sit at the band's edge above the center channel,
# where rst_n enters. Left free, the placer drew them 60 um into the band towards the reset pipeline, and
# the pin's wire took four repeaters against its one-period bound.
lassign [lindex $channels 1] center_lo center_hi
set reset_cells [named {u_reset_ctrl.u_sync.* u_reset_ctrl.u_core_bypass.* u_reset_ctrl.u_ready_bypass.*}]
fence reset_sync [list $center_lo $rows_lo $center_hi [expr {$rows_lo + 4 * 0.27 * 4}]] $reset_cells
