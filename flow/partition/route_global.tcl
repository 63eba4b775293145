source flow/partition/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The abstract that the top reads carries no antenna figures, so a top wire
# joined at a port can break the ratio at the gates behind it unseen. Every
# input port gets a diode beside its first load.
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            break
        }
    }
    if {$load eq ""} {
        continue
    }
    set name antenna_port_[regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set inst [odb::dbInst_create $block $diode [string trimright $name _]]
    lassign [$load getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
puts "route_global: $diodes port diodes"
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "route_global: illegal placement: $message"
}

set_routing_adjustments
global_route -congestion_iterations 50 -congestion_report_file $build/route_global.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the routed wire estimates, each followed by an incremental route
# The margins cover the estimate's spread against extraction at the slow corner. Since the SRAMs
# are clocked ahead of their capture registers, their inputs need a third of the hold cells, and a
# unit-size gate on 80 um of wire to B_ADDR[5] read 0.638 ns against its 0.595 ns limit once
# extracted (run r19).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global.congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_global.congestion_timing.rpt

# antenna repair on the global routes, with a margin on the ratio
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build/route_global.antenna.rpt

# loads that the repairs and their legalization moved beyond their tie's reach
global_route -start_incremental
for {set round 0} {$round < 4} {incr round} {
    source flow/tie_reach.tcl
    if {[llength $reach_far] == 0} break
    detailed_placement
}
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_arrival route_global
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/route_global.timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build/route_global.timing.rpt
write_db $build/route_global.odb
