# core clock
set clk_period 8.000
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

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

# scan shift and test bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# partition scan outputs
if {![info exists ::top_flow_scan_nets_free]} {
    set partition_scan_out [get_pins -quiet -filter "is_hierarchical==0" {u_partition_*/scan_out[*]}]
    if {[llength $partition_scan_out]} {
        # Each partition ANDs its scan_out with scan_en, so the pins are 0 in this mode. The timing
        # models keep the clock to scan_out arcs for the shift mode and cannot see the gate, so the
        # pins are held here (make formal-scan-out-gate proves the gate on the partition's netlist).
        # The top's flow leaves them free, because its repair must still buffer the scan nets
        # between partitions, whose slew and load are checked in every mode. Where the partitions
        # are linked as netlists the gate holds them, and no leaf pin matches.
        set_case_analysis 0 $partition_scan_out
    }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_ready scan_out[*]}]
set_load 0.020 [get_ports {out_valid out_data[*] reg_ack reg_rdata[*]}]

source /opt/signoff/sdc.tcl

# pixel input, west edge
set core [at_mean_arrival clk]
set pixel_in [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -max 3.5 $pixel_in
set_input_delay {*}$core -min 0.0 $pixel_in
set_output_delay {*}$core -max 3.5 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# coded output, east edge
set_input_delay {*}$core -max 4.35 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set coded_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 4.35 $coded_out
set_output_delay {*}$core -min 0.0 $coded_out

# test ports, west edge beside the pixel input
# Chains 0 to 3 shift on clk. Chain 4 holds the register port's flip-flops and shifts on reg_clk,
# so its two ports are timed against reg_clk.
set register [at_mean_arrival reg_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 3.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max 3.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max 3.5 [get_ports {scan_in[4]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register -max 3.5 [get_ports {scan_out[4]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[4]}]

# register port, south edge
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 9.0 $register_in
set_input_delay {*}$register -min 0.0 $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 9.0 $register_out
set_output_delay {*}$register -min 0.0 $register_out

# resets
# Both resets assert asynchronously and are released through a reset_sync in each domain, so no
# clock times them at the port. The bound of one core period makes every synchronizer see the
# assertion within a core cycle, and hold is left out because release is re-timed inside.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# The request crosses through a two-flop synchronizer, and the address, write enable and write
# data are held stable while it is up. One core period bounds every path into the core, which is
# less than the two edges that the synchronizer takes, so the held words settle before the core
# samples them. Hold is meaningless between asynchronous clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge crosses through a two-flop synchronizer, and the read data is held stable while
# it is up. One register port period bounds every path into the register side, for the same reason
# as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
