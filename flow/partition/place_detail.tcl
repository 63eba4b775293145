source flow/partition/setup.tcl
read_db $build/place_global.odb

# One tie cell for each group of nearby tied pins, before timing is loaded. Run in the global
# placement's session, after scan stitching, the edits stopped repair_design (signal 11).
source flow/share_ties.tcl

read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# setup, with a margin for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3

detailed_placement
optimize_mirroring

# loads that legalization left beyond their tie's reach, in rounds until none is left
for {set round 0} {$round < 4} {incr round} {
    source flow/tie_reach.tcl
    if {[llength $reach_far] == 0} break
    detailed_placement
}
if {[catch {check_placement -verbose} message]} {
    error "place_detail: illegal placement: $message"
}

# every supply pin on the grid, with the cells in rows
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# utilization: cells over the core less the memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place_detail: utilization %.1f%% (%.0f um2 of cells, %.0f um2 of core less %.0f um2 of memories)" \
    [expr {100 * $cell_area / ($core_area - $memory_area)}] $cell_area $core_area $memory_area]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place_detail.timing.rpt
write_db $build/place_detail.odb
