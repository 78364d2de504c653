set core_period 1000
set ahb_period 2500
set test_value 0
set write_budget 450
set read_budget 500
set stream_out_budget 400
set ahb_budget 875
source constraints/tuberose_scr.sdc
# in function the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
