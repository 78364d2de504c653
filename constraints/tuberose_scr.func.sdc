set core_period 1000
set ahb_period 2500
set test_value 0
set write_budget 450
set read_budget 500
set stream_out_budget 400
set ahb_budget 875
source constraints/tuberose_scr.sdc
