source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name regclk -period 20.0 [get_ports regclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk and regclk crossings
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or carries fields held stable until a synchronized level qualifies
# them two edges later, so each is bounded to one clk period, with no hold check.
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks regclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks regclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks clk] -to [get_clocks regclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks regclk]

# test pins
# scan_en and test_mode are held low outside test, so the clock gates follow their
# enables and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and variation
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk regclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk: points in, west
set clk_edge [at_mean_arrival clk]
set point_inputs [get_ports {pt_valid pt_mask[*] pt_data[*]}]
set_input_delay {*}$clk_edge -max 2.86 $point_inputs
set_input_delay {*}$clk_edge -min 0.0 $point_inputs
set_output_delay {*}$clk_edge -max 2.86 [get_ports pt_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports pt_ready]

# clk: records out and credits in, east
set record_outputs [get_ports {rec_valid[*] rec_data[*]}]
set_output_delay {*}$clk_edge -max 2.86 $record_outputs
set_output_delay {*}$clk_edge -min 0.0 $record_outputs
set_input_delay {*}$clk_edge -max 2.86 [get_ports {rec_credit[*]}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {rec_credit[*]}]

# clk: temperatures, south
set temperature_inputs [get_ports {temp_valid temp_data[*]}]
set_input_delay {*}$clk_edge -max 2.5 $temperature_inputs
set_input_delay {*}$clk_edge -min 0.0 $temperature_inputs

# clk: scan chains 0 to 7, static in functional mode
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_edge -max 2.86 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 2.86 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_outputs

# regclk: register port, south
set register_edge [at_mean_arrival regclk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 9.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 9.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# regclk: scan chain 8
set_input_delay {*}$register_edge -max 2.86 [get_ports {scan_in[8]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max 2.86 [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[8]}]

# resets
# The resets are asserted at any time and take no input delay. Each is bounded to
# one period of its own clock up to the clear pins, with no hold check.
set_max_delay -ignore_clock_latency 7.143 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
