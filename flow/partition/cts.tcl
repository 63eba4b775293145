source flow/partition/setup.tcl
read_db $build/place_detail.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts macros on a tree of their own, balanced apart from
# the registers, so the memory clock pins leave the clock net here and join
# the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set memory_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_clocks $iterm
    }
}
foreach iterm $memory_clocks {
    $iterm disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins held off the tree"

# Liberty's fanout limit of 8 binds the clock nets too, hence the cluster size
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# The clock port sits on the track next to its neighbours' pins, so the port
# net keeps the default rule; the tree's own nets keep their wider spacing.
$clock_net setNonDefaultRule NULL

# Each memory's clock pins get a buffer of their own, ahead of its read-word registers' gate.
set memories {}
foreach iterm $memory_clocks {
    dict lappend memories [$iterm getInst] $iterm
}
source flow/sram_capture.tcl
clock_memories cts $memories $clock_max_fanout
global_connect

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_cts

detailed_placement
estimate_parasitics -placement

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min

# timing repair, hold at the fast corner with a margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    error "cts: illegal placement: $message"
}

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_arrival cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build/cts.timing.rpt
write_db $build/cts.odb
