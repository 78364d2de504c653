# core and AHB clocks, asynchronous to each other
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, so their cells take twice the derate
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# the tester holds scan_en low for function and high while the chains shift
set_case_analysis $test_value [get_ports scan_en]
# test_mode likewise: it bypasses the core reset synchronizer only in test
set_case_analysis $test_value [get_ports test_mode]
# the tester holds the core reset inactive while the chains shift
if {$test_value} {
  set_case_analysis 1 [get_ports rst_n]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# write stream from the write-buffer DMA across the die
set write_inputs [get_ports {wr_in_tdata* wr_in_tuser* wr_in_tlast wr_in_tvalid}]
set_input_delay {*}$core -max $write_budget $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max $write_budget [get_ports wr_in_tready]
set_output_delay {*}$core -min 0 [get_ports wr_in_tready]

# read stream
set read_inputs [get_ports {rd_in_tdata* rd_in_tuser* rd_in_tlast rd_in_tvalid}]
set_input_delay {*}$core -max $read_budget $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max $stream_out_budget [get_ports rd_in_tready]
set_output_delay {*}$core -min 0 [get_ports rd_in_tready]

# both output streams to the channel sequencers
set stream_outputs [get_ports {wr_out_* rd_out_*}]
set_output_delay {*}$core -max $stream_out_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AHB-Lite slave and its reset, which is deasserted on a rising hclk edge
set ahb_inputs [concat [get_ports -filter {direction == input} ahb_*] [get_ports hresetn]]
set_input_delay {*}$ahb -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter {direction == output} ahb_*]
set_output_delay {*}$ahb -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# test ports on clk, but for bit 23 of the scan ports, which carries the hclk chain
set core_test_budget [expr {0.4 * $core_period}]
set ahb_test_budget [expr {0.4 * $ahb_period}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 23} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max $core_test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $core_test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ahb -max $ahb_test_budget [get_ports {scan_in[23]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ahb -max $ahb_test_budget [get_ports {scan_out[23]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[23]}]

# rst_n is asynchronous at the pin and enters the core through a two-stage synchronizer: its wire to the
# first register is bounded to one core period. In scan shift the pin is held high.
set_input_delay {*}$core -max $core_test_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
if {!$test_value} {
  set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
  # an asynchronous input has no hold check
  set_false_path -hold -from [get_ports rst_n]
}

# clk and hclk meet only in the snapshot handshake: the request, the core status beside it and the hold
# register's copy cross while the other side waits for two synchronizer cycles, so one core period bounds
# each crossing with room to spare
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
# the acknowledge and the configuration words back into the core, bounded alike
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# hold between clk and hclk is not checked, for a reason in each mode: in function the clocks are
# asynchronous, in shift every register takes its chain input and no chain crosses between the clocks, and
# in capture a capture cycle pulses clk or hclk, never both (Tuberose-SCR integration, Test)
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
