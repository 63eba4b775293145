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

# The incremental global route starts ahead of every edit. Nets made before it would get no
# guides unless legalization happened to move one of their cells, and stay unrouted.
global_route -start_incremental

# cells that keep their master but move or lose loads, to be legalized and routed again
set moved {}

# new clock cells keep a free site on either side
set padded {}

proc input_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc place_beside {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# clock buffers over the fanout limit
# The tree builder left a root buffer of a gated tree with 16 loads. The loads on the far side of
# the wider spread go to a copy of the buffer placed among them.
set fanout_limit 8
set clock_splits 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads [input_loads $net]
    if {[llength $loads] <= $fanout_limit} continue
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ordered [lsort -integer -index 1 [lmap load $loads {list $load [lindex [$load getAvgXY] $index]}]]
    set far [lmap pair [lrange $ordered [expr {[llength $ordered] / 2}] end] {lindex $pair 0}]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set split_net [odb::dbNet_create $block "[$net getName]_split"]
    $split_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $split_net
    set x 0
    set y 0
    foreach load $far {
        lassign [$load getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $split_net
    }
    place_beside $copy [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    lappend padded [$copy getName]
    lappend moved [$inst getName]
    incr clock_splits
    puts "eco: [$inst getName] drove [llength $loads] loads, [llength $far] moved to [$copy getName]"
}

# clock sinks far from their leaf buffer
# The tree builder can put a flip-flop that placement left far from its group on that group's
# leaf: in run r12 one FIFO register stood 650 um from its leaf buffer, and its clock pin saw
# 572 ps of slew. Register and clock gate pins over 300 um from their buffer move to a copy of it
# placed among them. The tree's own buffers are left alone, since an upper buffer drives its
# branches from afar by design. Far pins that lie far apart get a copy each: in run r16 one copy
# served a lockup latch and a FIFO register 880 um apart, stood between them, and the register's
# clock pin saw 162 ps of slew. A pin joins a group whose first pin is within 300 um of it.
set clock_reach 300.0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match *_split [$inst getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set reach [expr {$clock_reach * [$block getDbUnitsPerMicron]}]
    set groups {}
    foreach load [input_loads $net] {
        if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} continue
        lassign [$load getAvgXY] found load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $reach} continue
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] first_x first_y
            if {abs($load_x - $first_x) + abs($load_y - $first_y) <= $reach} {
                lset groups $index end+1 [list $load_x $load_y $load]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list [list $load_x $load_y $load]]
        }
    }
    set count 0
    foreach group $groups {
        set suffix [expr {$count == 0 ? "_reach" : "_reach$count"}]
        incr count
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
        set reach_net [odb::dbNet_create $block "[$net getName]$suffix"]
        $reach_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $reach_net
        set x 0
        set y 0
        foreach member $group {
            lassign $member load_x load_y load
            incr x $load_x
            incr y $load_y
            $load disconnect
            $load connect $reach_net
        }
        place_beside $copy [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        lappend padded [$copy getName]
        incr clock_splits
        puts "eco: [$inst getName] had [llength $group] loads over $clock_reach um away together, moved to [$copy getName]"
    }
    if {$count} {
        lappend moved [$inst getName]
    }
}

# lockup latches beside their clock leaf's buffer
# Stitching put each latch at its chain's tail. A latch far from its clock leaf hangs a long wire
# on that leaf, whose slew then broke the clock-pin limit. Beside the leaf's buffer, the long
# wire carries scan data instead, which has half a shift cycle.
set lockups_moved 0
set rewired {}
foreach inst [$block getInsts] {
    if {![regexp {^scan_lockup_[0-9]+$} [$inst getName]]} continue
    set leaf_driver ""
    foreach iterm [[[$inst findITerm GATE_N] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver $iterm
        }
    }
    if {$leaf_driver eq ""} {
        error "eco: [$inst getName] has no driver on its GATE_N pin"
    }
    lassign [$leaf_driver getAvgXY] found x y
    lassign [[$inst findITerm GATE_N] getAvgXY] found latch_x latch_y
    if {abs($x - $latch_x) + abs($y - $latch_y) < 100 * [$block getDbUnitsPerMicron]} continue
    place_beside $inst $x [expr {$y + [[$inst getMaster] getHeight]}]
    lappend moved [$inst getName]

    # The latch's reset pin may share a tie with flip-flops that stay behind, so the latch takes a
    # tie of its own beside it, and a tie left without loads goes.
    set reset [$inst findITerm RESET_B]
    set shared [$reset getNet]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "[$inst getName]_eco_tie"]
    set tie_net [odb::dbNet_create $block "[$inst getName]_eco_reset_n"]
    $reset disconnect
    $reset connect $tie_net
    [$tie findITerm L_HI] connect $tie_net
    place_beside $tie $x [expr {$y + 2 * [[$inst getMaster] getHeight]}]
    lappend moved [$tie getName]
    if {[llength [$shared getITerms]] == 1} {
        set old_tie [[lindex [$shared getITerms] 0] getInst]
        if {[lsearch -exact $moved [$old_tie getName]] < 0} {
            odb::dbInst_destroy $old_tie
            odb::dbNet_destroy $shared
        }
    } else {
        lappend rewired $shared
    }
    incr lockups_moved
    puts "eco: [$inst getName] moved beside [[$leaf_driver getInst] getName]"
}

# early clock leaves at the ports
# The tree clocks a few leaves 0.5 ns ahead of the other port registers, over the port skew
# limit of 0.5 ns. A leaf whose port registers average more than 0.3 ns before the port
# registers' mean gets a buffer ahead of its driver.
# The port registers are the flip-flops on the timed port paths of the functional mode, the set
# that sign-off counts. The scan inputs are among them, since sign-off times scan_in in that
# mode as well, while the clock gates on port paths are left out, as sign-off leaves them.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode)$} [get_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_out* [get_name $port]]} {
        lappend data_outputs $port
    }
}
proc port_register_arrivals {} {
    global data_inputs data_outputs
    set names {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
        lappend names [get_full_name [get_cells -of_objects $pin]]
    }
    set arrivals {}
    foreach name [lsort -unique $names] {
        set cell [get_cells $name]
        if {![string match sg13g2_sdf* [get_property $cell ref_name]]} continue
        set clock_pin [get_pins $name/CLK]
        if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
        dict set arrivals $name [get_property $clock_pin arrival_max_rise]
    }
    return $arrivals
}
proc report_port_skew {label} {
    set arrivals [port_register_arrivals]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set early [expr {$mean - [tcl::mathfunc::min {*}$values]}]
    set late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    puts [format "eco: %s %d port registers at slow, mean %.3f ns, earliest %.3f before, latest %.3f after" \
        $label [llength $values] $mean $early $late]
    return [list $arrivals $mean]
}
lassign [report_port_skew "before"] arrivals mean
array unset leaf_arrivals
dict for {name arrival} $arrivals {
    set leaf [sta::sta_to_db_net [get_nets -of_objects [get_pins $name/CLK]]]
    lappend leaf_arrivals([$leaf getName]) $arrival
}
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves_delayed 0
foreach leaf [lsort [array names leaf_arrivals]] {
    set values $leaf_arrivals($leaf)
    set leaf_mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
    if {$mean - $leaf_mean <= 0.3} continue
    set net [$block findNet $leaf]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        error "eco: clock leaf $leaf has no tree buffer as its driver"
    }
    set input [$driver findITerm A]
    set parent [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "[$driver getName]_delay"]
    set delayed [odb::dbNet_create $block "[$parent getName]_delay_[incr leaves_delayed]"]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $parent
    [$delay findITerm X] connect $delayed
    lassign [$input getAvgXY] found x y
    place_beside $delay $x [expr {$y + 2 * [$delay_master getHeight]}]
    lappend padded [$delay getName]
    puts [format "eco: leaf %s, %d port registers %.3f ns before the mean, delayed by %s" \
        $leaf [llength $values] [expr {$mean - $leaf_mean}] [$delay getName]]
}
puts "eco: $clock_splits clock buffers split, $lockups_moved lockup latches moved, $leaves_delayed clock leaves delayed"
report_port_skew "after the clock edits"

# Setup is repaired in functional mode, where the shift paths at the core clock's period do not
# mislead the repair. Hold is repaired with scan enable and test mode free, as after the tree.
# Pin swaps, clones and removed buffers would leave routed wires on pins that changed net, so the
# repair only resizes and adds buffers.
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

# An SRAM output whose load lies far from its pin gets a buffer beside the pin. The outputs may
# drive 64 fF at slow, and a line-buffer read-data net 232 um long reached 67.6 fF once extracted,
# while the placement estimate that the repair below reads had it under the limit.
set sram_reach 150.0
set sram_output_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set farthest 0.0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found load_x load_y
            set farthest [expr {max($farthest, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
        }
        if {$farthest <= $sram_reach} continue
        set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
        set buffer [odb::dbInst_create $block $buffer_master "sram_output_buffer_[incr sram_output_buffers]"]
        set driven [odb::dbNet_create $block "sram_output_net_$sram_output_buffers"]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - 2 * [$buffer_master getHeight]}]
        $buffer setPlacementStatus PLACED
        puts [format "eco: output buffer for %s/%s, load %.0f um away" [$inst getName] [[$iterm getMTerm] getName] $farthest]
    }
}

# The electrical repair reads no extracted parasitics, only estimates, so it runs on the placement
# estimate with a margin that covers the slow corner's spread. An SRAM enable 0.05 ns over its
# 0.6 ns limit at slow was left by the repair before routing.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20

# gates driven by a partition that the edits moved away from their diode
source flow/top/partition_diodes.tcl
lappend moved {*}[partition_diodes $diode_reach]

# Only new and resized cells are legalized, so that routed neighbours keep their wires. The
# legalization can carry a new gate that a partition drives out of its diode's reach again (a wire
# buffer on a scan net went 13.5 um away in run r21), so the rule is checked after each one.
for {set round 0} {$round < 4} {incr round} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && $name ni $moved} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    foreach name $padded {
        set_placement_padding -instances [get_cells $name] -left 1 -right 1
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set placed [partition_diodes $diode_reach]
    if {![llength $placed]} break
    lappend moved {*}$placed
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
# Signal nets that the detailed route left in a violation are routed again from scratch.
source flow/top/violations.tcl
set drc_nets 0
foreach net [violation_nets $build/route_detail.drc.rpt] {
    if {$net ni $rewired} {
        lappend rewired $net
        incr drc_nets
    }
}
puts "eco: $drc_nets nets in the detailed route's violations routed again"
foreach net $rewired {
    if {[info exists done([$net getName])]} continue
    set done([$net getName]) 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [llength $changed] cells added or resized, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# violations that the ECO's own route left, for two rounds at most
puts "eco: [reroute_violations $build/eco.drc.rpt 2 $route_iterations] router violations"
check_antennas -report_file $build/eco.antenna.rpt

# every net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    puts "eco: [llength $unrouted] nets left without wires: [join $unrouted {, }]"
    error "eco: [llength $unrouted] nets left without wires: [join $unrouted {, }]"
}

report_stage eco
write_db $build/eco.odb
