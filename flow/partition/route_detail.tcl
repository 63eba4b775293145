source flow/partition/setup.tcl
read_db $build/route_global.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

detailed_route -output_drc $build/route_detail.drc.rpt -droute_end_iter $route_iterations -verbose 1

# memory inputs, whose own antenna ratio check_antennas leaves out
global_route -start_incremental
source flow/partition/antenna_diodes.tcl
global_route -end_incremental
detailed_route -output_drc $build/route_detail.drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antennas that the wiring broke are repaired and routed again, for up to three rounds, since a
# round's rerouting can leave a new long wire on a port net.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_cell -iterations 3 -ratio_margin $antenna_margin
    detailed_route -output_drc $build/route_detail.drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build/route_detail.antenna.rpt

set markers 0
if {[file exists $build/route_detail.drc.rpt]} {
    set channel [open $build/route_detail.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route_detail: $markers router violations"

write_db $build/route_detail.odb
