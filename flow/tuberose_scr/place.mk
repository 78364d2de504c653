# placement
# the band holds about a tenth of its area in cells, so the placer's own congestion estimate is left off
# and the first global route judges the wiring
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# one repeater a tile column on each broadcast from the hub, before the timing-driven placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/broadcast.tcl
