source flow/partition/setup.tcl
read_db $build/pdn.odb
read_constraints
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments

set_dont_use $dont_use_cells

# a buffer behind every port
buffer_ports

set place_density 0.65
global_placement -timing_driven -routability_driven -density $place_density

# read-word registers in front of their SRAM pins
source flow/sram_capture.tcl
place_sram_captures place_global

# scan chains stitched on the placed flops
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# Each chain ends in a lockup latch, open while clk is low, so the top's next
# segment takes the last bit half a cycle later; scan_en gates the output, so
# scan_out is constant in functional mode. A port buffer follows the gate.
# All three sit at the corridor's mouth below their pin.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
proc add_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last_bit [$port getNet]
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x [$pin_box xMin]
    set y [expr {round(([lindex [corridor] 1] - 10.0) * [$block getDbUnitsPerMicron])}]
    $port disconnect
    set latch [add_cell sg13g2_dllrq_1 scan_lockup_$chain $x $y]
    set tie [add_cell sg13g2_tiehi scan_lockup_tie_$chain $x $y]
    set gate [add_cell sg13g2_and2_1 scan_out_gate_$chain $x $y]
    set buffer [add_cell sg13g2_buf_2 scan_out_buffer_$chain $x $y]
    set held [odb::dbNet_create $block scan_lockup_q_$chain]
    set reset [odb::dbNet_create $block scan_lockup_reset_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    set output [odb::dbNet_create $block scan_out_buffered_$chain]
    [$latch findITerm D] connect $last_bit
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $reset
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm Q] connect $held
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    $port connect $output
}

# The scan inputs had no loads when the ports were buffered, and the chains
# now start straight at them, so each gets its port buffer here.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set y [expr {round(([lindex [corridor] 1] - 10.0) * [$block getDbUnitsPerMicron])}]
    set buffer [add_cell sg13g2_buf_2 scan_in_buffer_$chain [$pin_box xMin] $y]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $buffered
}

# the ties that held scan_out low in the netlist now drive nothing
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            puts "place_global: removing unused tie [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# slew, capacitance and fanout limits
estimate_parasitics -placement
repair_design

# every endpoint constrained
if {![check_setup -verbose]} {
    error "place_global: timing setup is incomplete"
}

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place_global.timing.rpt
write_db $build/place_global.odb
