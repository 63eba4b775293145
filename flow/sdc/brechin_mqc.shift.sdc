# scan shift clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift and test bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports, tester side
set core [at_mean_arrival clk]
set core_in [get_ports {rst_n pix_valid pix_data[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set core_out [get_ports {pix_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# register port and scan chain 4, which shifts the register port's flip-flops, tester side
set register [at_mean_arrival reg_clk]
set register_in [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[4]}]
set_input_delay {*}$register -max 10.0 $register_in
set_input_delay {*}$register -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_output_delay {*}$register -max 10.0 $register_out
set_output_delay {*}$register -min 0.0 $register_out

# register port crossings
# The tester's two shift clocks are not related. No scan chain crosses between them, and the
# functional crossings keep a bound of one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# as above, toward the register side
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
