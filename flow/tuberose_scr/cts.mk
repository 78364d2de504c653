# clock tree
# The tree is built without regard to the data paths, because skew on purpose moved port registers up to
# 49 ps from the mean and added 45 ps of insertion. The memories stay on the tree, which clocks them
# within the registers' spread.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/clock_rc.tcl
export LAYOUT_TOOL_SETTINGS = $(PROJECT)/tools/top_layout.tcl
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl
export CTS_ARGS = -max_skew 50 -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export FUNCTIONAL_SDC = $(PROJECT)/constraints/tuberose_scr.func.sdc

# repair after the tree, at both corners
# In one graph with the tiles' netlists, the port budgets count from a mean arrival that the tiles' flops
# move late, and the input ports then missed by 16 ps; repair leaves setup margin for that.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# After routing, hold is repaired to 15 ps. In one graph with the tiles' netlists the input ports' hold
# counts from a mean arrival about 10 ps later, and at 10 ps 18 input ports missed there by up to 3.1 ps.
export ECO_HOLD_MARGIN = 15
export ECO_EDITS_TCL = $(TOP_FLOW)/eco_clock.tcl
