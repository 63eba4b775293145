source flow/top/load.tcl

read_db $build/pdn.odb
read_views_lib
read_top_sdc
set_top_rc
set_top_layers

# the mapper's buffers go, and every port gets its own buffer
remove_buffers
buffer_ports -inputs -outputs

# a tie cell for every tied pin, shared by nearby pins once they are placed
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# The partitions block every routing layer, so the placer's congestion estimate reads nets that
# cross them as overflow. Placement is timing-driven only, and global routing judges congestion.
# The register port pins sit at the foot of channels that hold no rows. Placed with the pins,
# their logic was pulled into the channels and the placer diverged (GPL-0324), so the pins are
# left out and repair buffers their long wires.
global_placement -density 0.55 -timing_driven -skip_io -pad_left 1 -pad_right 1

# SRAM read-data registers in front of their data pins
source flow/sram_capture.tcl
place_sram_captures place

# Top chain k runs from scan_in[k] through the top's own flip-flops into chain k of partition 0,
# and chain 4 holds the reg_clk flip-flops ahead of the scan_out[4] gate.
set scan_chain_clocks {clk clk clk clk reg_clk}
set scan_chain_end scan_in_loads
source flow/scan/stitch.tcl

# one tie cell for each group of nearby tied pins
source flow/share_ties.tcl
write_db $build/place_global.odb

# Electrical repair sees scan enable and test mode only once they are free of the functional
# case analysis, which the sign-off modes apply. Freed before global placement, they stop the
# timing-driven repair (RSZ-2008 on the port buffer of scan_en).
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# detailed placement, and a tie of their own for loads that it left beyond their tie's reach
detailed_placement
optimize_mirroring
for {set round 0} {$round < 4} {incr round} {
    source flow/tie_reach.tcl
    if {[llength $reach_far] == 0} break
    detailed_placement
}
check_placement -verbose
write_db $build/place.odb
write_verilog $build/place.v

# reports in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_design_area
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
