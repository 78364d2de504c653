set clock_period 10000
set scan_shift 0
set hub_budget 4000
set cost_budget 4000
source constraints/scr_tile.sdc
