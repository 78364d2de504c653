set core_period 10000
set ahb_period 10000
set test_value 1
set write_budget 4000
set read_budget 4000
set stream_out_budget 4000
set ahb_budget 4000
source constraints/tuberose_scr.sdc
# in shift scan_en selects the chain input of every register, and no chain crosses between the clocks (bit 23
# carries the hclk chain alone), so a path between clk and hclk ends only at a data input that no register
# takes: hold between them is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
