source flow/top/load.tcl

read_db $build/route_global.odb
read_views_corners
set ::clock_tree_built 1
read_top_sdc
set_top_rc
set_top_layers

source flow/top/violations.tcl
detailed_route -output_drc $build/route_detail.drc.rpt -drc_report_iter_step 4 -droute_end_iter $route_iterations -verbose 1
reroute_violations $build/route_detail.drc.rpt 2 $route_iterations

# The router's own paths break antenna rules that the global route's did not, so diodes are added
# and their nets routed again, three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/route_detail.drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build/route_detail.antenna.rpt
puts "route_detail: [reroute_violations $build/route_detail.drc.rpt 2 $route_iterations] router violations"

write_db $build/route_detail.odb
