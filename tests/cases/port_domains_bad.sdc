# scan chain 4's ports timed against clk as well as reg_clk, which port-domains-bad must flag
set_input_delay -clock clk -add_delay -max 3.5 [get_ports {scan_in[4]}]
set_output_delay -clock clk -add_delay -max 3.5 [get_ports {scan_out[4]}]
