source flow/top/load.tcl

read_db $build/route_detail.odb
read_views_corners
set ::clock_tree_built 1
read_top_sdc
set_top_rc
set_top_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]

# Parasitics extracted at sign-off's spread. The nominal extraction left 0.37 ns of setup where
# sign-off found a miss.
read_spef -corner slow $build/extract_slow.spef
read_spef -corner fast $build/extract_fast.spef
report_stage extracted

# cells as routed, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Setup is repaired in functional mode, where the shift paths at the core clock's period do not
# mislead the repair. Hold is repaired with scan enable and test mode free, as after the tree.
# Pin swaps, clones and removed buffers would leave routed wires on pins that changed net, so the
# repair only resizes and adds buffers.
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_case_analysis 0 [get_ports {scan_en test_mode}]

# An SRAM input still near its own slew limit (0.5952 ns at slow) gets a buffer beside the pins
# of its net. The slow edge comes from the input of the net's driver, which sizing the driver
# does not cure.
set sram_slew_limit 0.5952
set sram_buffers 0
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] -filter "direction == input"]] {
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] &&
            [get_property $pin slew_max] > 0.9 * $sram_slew_limit} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} continue
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set buffer [odb::dbInst_create $block $buffer_master "sram_slew_buffer_[incr sram_buffers]"]
    set driven [odb::dbNet_create $block "sram_slew_net_$sram_buffers"]
    set iterms [lmap pin $pins {$block findITerm [get_full_name $pin]}]
    lassign [[lindex $iterms 0] getAvgXY] found x y
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - 2 * [$buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm X] connect $driven
    puts "eco: buffer for [join [lmap pin $pins {get_full_name $pin}] {, }]"
}

# The electrical repair reads no extracted parasitics, only estimates, so it runs on the placement
# estimate with a margin that covers the slow corner's spread. An SRAM enable 0.05 ns over its
# 0.6 ns limit at slow was left by the repair before routing.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20

# Only new and resized cells are legalized, so that routed neighbours keep their wires.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# nets on changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [info exists done([$net getName])]} continue
        set done([$net getName]) 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: [llength $changed] cells added or resized, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/eco.drc.rpt -verbose 1
}
check_antennas -report_file $build/eco.antenna.rpt

report_stage eco
write_db $build/eco.odb
