read_db $::env(LAYOUT_DB)

# The fillers hold no devices and the kit's netlists have no subcircuit for them, so they leave the LVS
# netlist. Decaps and taps stay: the decaps have devices and the taps an empty subcircuit.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
if {![llength $fillers]} {
  error "no filler masters found"
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(NETLIST)
