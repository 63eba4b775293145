# core clock
set clk_period 8.000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift is off in functional mode, so scan enable and test mode are held at 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# the top owns 40% of the period at every partition port, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.4 * $clk_period}]

# window port
set window_inputs [get_ports {part_id* win_valid win_sor win_eor win_colors* win_pixels* win_current*}]
set_input_delay {*}$outside -max $top_share $window_inputs
set_input_delay {*}$outside -min 0.0 $window_inputs
set_output_delay {*}$outside -max $top_share [get_ports win_hold]
set_output_delay {*}$outside -min 0.0 [get_ports win_hold]

# chunk port
set chunk_outputs [get_ports {ck_avail ck_valid ck_last ck_data* ck_near_full}]
set_input_delay {*}$outside -max $top_share [get_ports ck_grant]
set_input_delay {*}$outside -min 0.0 [get_ports ck_grant]
set_output_delay {*}$outside -max $top_share $chunk_outputs
set_output_delay {*}$outside -min 0.0 $chunk_outputs

# reset
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan port
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $top_share $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
