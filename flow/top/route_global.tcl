source flow/top/load.tcl

read_db $build/repair.odb
read_views_corners
set ::clock_tree_built 1
read_top_sdc
set_top_rc
set_top_layers

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
    global block diode_master
    set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr ::diodes]"]
    $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] [expr {$y - [$diode_master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# The partition's abstract has no antenna values, so the top's wires on its pins are unchecked
# against its own gates and drivers. A diode goes beside each partition input, outside the
# partition, and beside each top-level gate that a partition output drives
# (flow/top/partition_diodes.tcl).
source flow/top/partition_diodes.tcl
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mqc_partition"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set outside [expr {[$inst getOrient] eq "R0" ? [$box yMax] + [$diode_master getHeight] : [$box yMin] - [$diode_master getHeight]}]
            add_diode $net $x $outside
        }
    }
}
puts "route_global: $diodes antenna diodes beside partition inputs"
partition_diodes $diode_reach
global_connect
detailed_placement
for {set round 0} {$round < 4 && [llength [partition_diodes $diode_reach]]} {incr round} {
    global_connect
    detailed_placement
}
check_placement -verbose

global_route -congestion_iterations 50 -congestion_report_file $build/route_global.congestion.rpt -verbose

# The incremental router can leave overflow that a full route clears: after the last legalization
# of run r20 it stopped with GRT-0116, where a full route of the same placement had none.
proc end_incremental_route {stage} {
    global build
    if {[catch {global_route -end_incremental} message]} {
        puts "route_global: incremental route after $stage stopped ($message), routed again in full"
        global_route -congestion_iterations 50 -congestion_report_file $build/route_global.congestion_$stage.rpt
    }
}

# timing on the routed estimate, repaired with the route kept up to date
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_stage estimate
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route_global.congestion_repaired.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A second setup repair in functional mode. The hold buffers can crowd a corner so that the
# incremental route sends a net around a partition: in run r12 a repair buffer beside the FIFO
# SRAM drove 0.70 pF through the south channel, -1.95 ns on out_data[9].
estimate_parasitics -global_routing
report_stage repaired
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose
end_incremental_route setup

# antennas of the top's own nets
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas

# loads that the repairs and their legalization moved beyond their tie's reach
global_route -start_incremental
for {set round 0} {$round < 4} {incr round} {
    source flow/tie_reach.tcl
    set diodes_placed [partition_diodes $diode_reach]
    if {[llength $reach_far] == 0 && [llength $diodes_placed] == 0} break
    global_connect
    detailed_placement
}
end_incremental_route ties

estimate_parasitics -global_routing
report_stage route_global
write_db $build/route_global.odb
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow > $build/route_global.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast >> $build/route_global.timing.rpt
