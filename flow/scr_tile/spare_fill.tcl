source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_route.odb 7_0_start.sdc

# the fill that the edit took out goes back in every free site
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/7_3_fill.odb
