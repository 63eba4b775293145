source flow/top/load.tcl

# Extraction rewrites the routed wires in its session, which the router can no longer read
# (DRT-1010), so it runs on its own and only its parasitics go on.
read_db $build/route_detail.odb
read_views_lib
set_top_rc

# sign-off's spread of the nominal rules, capacitance 1.12 times at slow and 0.88 times at fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/extract_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/extract_fast.spef
