# clock tree
# the block's skew budget is mostly the top's, so the tile's own tree is held to 25 ps
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/wire_rc.tcl
export CTS_ARGS = -max_skew 25
export PRE_CTS_TCL = $(TILE_FLOW)/cts_setup.tcl
# clock gates with up to this many registers within this span (um, width plus height) get no buffer
export CTS_GATE_LOADS = 8
export CTS_GATE_SPAN = 6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts.tcl
export FUNCTIONAL_SDC = $(PROJECT)/constraints/scr_tile.func.sdc

# repair after the tree, at both corners
# hold inside a block reads a few ps worse in flat timing than alone, so it is repaired with 10 ps in hand
export HOLD_SLACK_MARGIN = 10

# After routing, hold is repaired only where it misses by more than 1 ps, and the stage fails on any
# miss that is left. At a margin of 10 ps the repair padded 172 of the tile's input paths, each up to
# 32.8 ps longer in the slow view, and the top's paths into the tiles then missed setup; at 0 and 5 ps
# the router's repair still padded paths that met hold.
export ECO_HOLD_MARGIN = -1
