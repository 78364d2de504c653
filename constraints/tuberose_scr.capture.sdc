# Capture between shifts: the tester holds scan_en low and test_mode high, pulses clk or hclk at the
# shift frequency and may drive rst_n, which then reaches the core registers through the reset bypass.
# The sign-off of releases 1.3 and 1.4 and the own flat timing check time this mode.
set core_period 10000
set ahb_period 10000
set test_value 1
set write_budget 4000
set read_budget 4000
set stream_out_budget 4000
set ahb_budget 4000
source constraints/tuberose_scr.sdc
# constraints/tuberose_scr.sdc holds scan_en and rst_n for shift: capture takes scan_en low and leaves rst_n free,
# timed from the core clock with the test ports' budget that that file already gives it
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
unset_case_analysis [get_ports rst_n]
