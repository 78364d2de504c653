read_db $::env(LAYOUT_DB)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $file
  }
}

# one extraction serves both corners
proc load_wires {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}
