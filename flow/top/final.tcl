source flow/top/load.tcl

read_db $build/eco.odb
read_views_corners
set ::clock_tree_built 1
read_top_sdc
set_top_rc

# plain fill cells only, since the decap cells break M1.b beside some neighbours
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# extracted parasitics, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_stage final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow > $build/final.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast >> $build/final.timing.rpt
report_design_area
