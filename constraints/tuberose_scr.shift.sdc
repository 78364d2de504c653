set core_period 10000
set ahb_period 10000
set test_value 1
set write_budget 4000
set read_budget 4000
set stream_out_budget 4000
set ahb_budget 4000
source constraints/tuberose_scr.sdc
