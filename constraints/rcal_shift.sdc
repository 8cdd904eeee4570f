source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name regclk -period 40.0 [get_ports regclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk and regclk crossings
# No chain mixes the clocks, and the scan flops take their scan input while
# shifting, so the functional paths between the clocks carry nothing here. They
# stay bounded to one shift period, with no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks regclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks regclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks regclk]

# test pins
# Shift mode holds scan_en and test_mode high: the clock gates pass their clocks,
# no macro is enabled, and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk regclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk: scan chains 0 to 7
set clk_edge [at_mean_arrival clk]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

# clk: functional ports, held by the tester while shifting
set clk_inputs [get_ports {pt_valid pt_mask[*] pt_data[*] rec_credit[*] temp_valid temp_data[*]}]
set clk_outputs [get_ports {pt_ready rec_valid[*] rec_data[*]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# regclk: scan chain 8
set register_edge [at_mean_arrival regclk]
set_input_delay {*}$register_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[8]}]

# regclk: register port, held by the tester while shifting
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 10.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 10.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# resets
# The tester drives the resets in step with the shift clocks, and test_mode takes
# them straight to every clear pin, so each is timed against its own clock.
set_input_delay {*}$clk_edge -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge -max 10.0 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0.0 [get_ports reg_rst_n]
