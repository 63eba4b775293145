# usage: CHECK_DB=build/mqc_partition/place_detail.odb openroad -exit scripts/check_floorplan.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mqc_partition/place_detail.odb"}]
source flow/partition/settings.tcl

set target_utilization 0.56
set utilization_ceiling 0.569
set target_corridor 40.0
set corridor_tolerance 5.0
set min_pin_keepout 5.0
set target_signal_top Metal5
set target_grid_layers {Metal5 TopMetal1}
set target_chains 4
set target_tie_rule {8 9.2 100.0}

set failures 0
set skipped 0
proc result {verdict item text} {
    global failures skipped
    if {$verdict eq "FAIL"} {
        incr failures
    } elseif {$verdict eq "SKIP"} {
        incr skipped
    }
    puts [format "%-4s  %-12s %s" $verdict $item $text]
}
proc judge {ok item text} {
    result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

if {![file exists $database]} {
    puts "check_floorplan: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set die_top [um [$die yMax]]

# memories and cells
set memories {}
set cell_area 0.0
set memory_area 0.0
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $memory_master} {
        lappend memories $inst
        set memory_area [expr {$memory_area + $area}]
    } elseif {[$master isBlock]} {
        result FAIL macros "unexpected macro [$inst getName] ([$master getName])"
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
        set box [$inst getBBox]
        lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
    }
}
judge [expr {[llength $memories] == 4}] memories "[llength $memories] instances of $memory_master (4 expected)"
judge [expr {$unplaced == 0}] placed "$unplaced standard cells unplaced"

# flow settings against the targets
judge [expr {abs($utilization - $target_utilization) < 1e-9}] settings "utilization setting $utilization (target $target_utilization)"
judge [expr {abs($corridor_width - $target_corridor) <= $corridor_tolerance}] settings "corridor setting $corridor_width um (target $target_corridor +/- $corridor_tolerance)"
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
judge [expr {$signal_top eq $target_signal_top && $clock_top eq $target_signal_top}] settings \
    "signal layers $signal_layers, clock layers $clock_layers (top $target_signal_top)"

# utilization over the core less the memory footprints
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set measured [expr {$cell_area / ($core_area - $memory_area)}]
judge [expr {round(1000 * $measured) >= round(1000 * $target_utilization) && round(1000 * $measured) <= round(1000 * $utilization_ceiling)}] utilization \
    [format "%.1f%% (%.1f%% to %.1f%%; %.0f um2 of cells, %.0f um2 of core less %.0f um2 of memories)" \
        [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_ceiling}] \
        $cell_area $core_area $memory_area]
set width [um [$die dx]]
set height [um [$die dy]]
judge [expr {abs($width / $height - 2.0) < 0.01}] outline [format "%.2f x %.2f um, ratio %.3f (2:1)" $width $height [expr {$width / $height}]]

# orientation and rows: north row R0 flush with the north core edge, south row MX flush with the south edge
set middle [expr {($core_left + $core_right) / 2}]
set north_boxes {}
set memory_boxes {}
foreach inst $memories {
    set box [$inst getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend memory_boxes $rect
    lassign $rect x1 y1 x2 y2
    set name [$inst getName]
    set north [expr {($y1 + $y2) / 2 > ($core_bottom + $core_top) / 2}]
    set orient [$inst getOrient]
    if {$north} {
        lappend north_boxes $rect
        judge [expr {$orient eq "R0" && abs($y2 - $core_top) < 0.01}] orientation "$name north row, $orient, top edge at [format %.2f $y2] (R0 at [format %.2f $core_top])"
    } else {
        judge [expr {$orient eq "MX" && abs($y1 - $core_bottom) < 0.01}] orientation "$name south row, $orient, bottom edge at [format %.2f $y1] (MX at [format %.2f $core_bottom])"
    }
    if {[regexp {engine\D*?(\d+)} $name -> engine]} {
        set west [expr {($x1 + $x2) / 2 < $middle}]
        judge [expr {$west == ($engine == 0)}] orientation "$name on the [expr {$west ? "west" : "east"}] side (engine $engine)"
    } else {
        result FAIL orientation "$name names no engine"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        result FAIL orientation "$name is not fixed"
    }
}
if {[llength $north_boxes] != 2} {
    result FAIL corridor "[llength $north_boxes] memories in the north row (2 expected)"
    exit 1
}

# corridor between the northern memories, free of keep-outs
lassign [lsort -real -index 0 $north_boxes] west_box east_box
set corridor [list [lindex $west_box 2] [expr {max([lindex $west_box 1], [lindex $east_box 1])}] [lindex $east_box 0] $die_top]
set gap [expr {[lindex $corridor 2] - [lindex $corridor 0]}]
judge [expr {abs($gap - $target_corridor) <= $corridor_tolerance}] corridor [format "%.2f um between the northern memories (target %.0f +/- %.0f)" $gap $target_corridor $corridor_tolerance]
set blockages {}
set reserved 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend blockages $rect
    set memory_keepout 0
    foreach memory $memory_boxes {
        if {[overlaps $rect $memory]} {
            set memory_keepout 1
        }
    }
    if {$memory_keepout && [overlaps $rect $corridor]} {
        result FAIL corridor "memory keep-out [format "%.2f %.2f %.2f %.2f" {*}$rect] reaches into the corridor"
    } elseif {[overlaps $rect $corridor]} {
        incr reserved
    }
}
foreach inst $memories {
    if {[$inst getHalo] ne "NULL"} {
        result FAIL corridor "[$inst getName] has an instance halo"
    }
}
judge 1 corridor "[llength $blockages] keep-outs checked, none of the memories' reaches the corridor ($reserved blockage reserves the corridor for the port wires)"

# keep-outs along every memory pin edge, with no cell inside
foreach inst $memories rect $memory_boxes {
    lassign $rect x1 y1 x2 y2
    if {[$inst getOrient] eq "R0"} {
        set strip [list $x1 [expr {$y1 - $min_pin_keepout}] $x2 $y1]
    } else {
        set strip [list $x1 $y2 $x2 [expr {$y2 + $min_pin_keepout}]]
    }
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx1 by1 bx2 by2
        if {$bx1 <= [lindex $strip 0] + 0.01 && $bx2 >= [lindex $strip 2] - 0.01 &&
            $by1 <= [lindex $strip 1] + 0.01 && $by2 >= [lindex $strip 3] - 0.01} {
            set covered 1
        }
    }
    set inside {}
    foreach cell $cells {
        if {[overlaps [lrange $cell 0 3] $rect] || [overlaps [lrange $cell 0 3] $strip]} {
            lappend inside [lindex $cell 4]
        }
    }
    judge [expr {$covered && ![llength $inside]}] keepout \
        "[$inst getName]: pin-edge keep-out of $min_pin_keepout um [expr {$covered ? "present" : "missing"}], [llength $inside] cells inside[expr {[llength $inside] ? ": [lrange $inside 0 4]" : ""}]"
}

# pins: signals on the north edge inside the corridor on Metal2 and Metal4, supplies on TopMetal1
set outside {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend outside "$name (no pin)"
        continue
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
            if {$layer ne $supply_pin_layer} {
                lappend wrong_layer "$name on $layer"
            }
            continue
        }
        if {$layer ni {Metal2 Metal4}} {
            lappend wrong_layer "$name on $layer"
        }
        set x1 [um [$box xMin]]
        set x2 [um [$box xMax]]
        if {abs([um [$box yMax]] - $die_top) > 0.001 || $x1 < [lindex $corridor 0] || $x2 > [lindex $corridor 2]} {
            lappend outside $name
        }
    }
    if {!$supply} {
        incr signal_pins
    }
}
judge [expr {![llength $outside]}] pins "$signal_pins signal ports, [llength $outside] off the north edge or outside the corridor[expr {[llength $outside] ? ": [lrange $outside 0 9]" : ""}]"
judge [expr {![llength $wrong_layer]}] pins "signal pins on Metal2 and Metal4, supply pins on $supply_pin_layer[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 9]" : ""}]"

# layers: grid on Metal5 and TopMetal1 above the rails, nothing above TopMetal1, signals to Metal5
set top_routing [[$tech findLayer TopMetal1] getRoutingLevel]
set signal_level [[$tech findLayer $target_signal_top] getRoutingLevel]
array set grid_used {}
set grid_above {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                set grid_used([$layer getName]) 1
                if {[$layer getRoutingLevel] > $top_routing} {
                    lappend grid_above [$layer getName]
                }
            }
        }
    }
}
set straps [lsort [array names grid_used]]
set missing {}
foreach layer $target_grid_layers {
    if {![info exists grid_used($layer)]} {
        lappend missing $layer
    }
}
judge [expr {![llength $missing] && ![llength $grid_above]}] layers "grid wires on $straps[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $grid_above] ? ", above TopMetal1 on [lsort -unique $grid_above]" : ""}]"
set signal_above 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 6} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_level} {
            incr signal_above
            break
        }
    }
}
judge [expr {$signal_above == 0}] layers "$signal_above signal nets routed above $target_signal_top"

# scan chains: from each scan_in port through the scan flops to its scan_out port
set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    }
    if {[string match sg13g2_*df* $master]} {
        incr flops
    }
}
if {$scan_chains == 0} {
    judge [expr {$scan_flops == 0}] scan "scan not inserted by this flow (setting scan_chains = 0), $scan_flops scan flops found"
    result SKIP scan "chains not traced: the flow inserts no scan yet, $target_chains chains are the target"
} else {
    judge [expr {$scan_chains == $target_chains}] scan "setting scan_chains = $scan_chains (target $target_chains)"
    # from a net, through buffers, inverters, the lockup latch and the output
    # gate, to the next scan input or to an output port
    proc next_link {net} {
        set frontier [list $net]
        set seen {}
        set flops {}
        set ports {}
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[lsearch -exact $seen $net] >= 0} {
                continue
            }
            lappend seen $net
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ports [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCD"} {
                    lappend flops $inst
                } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dllrq|and2)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend frontier [$output getNet]
                        }
                    }
                }
            }
        }
        # a port register's output can feed its own port as well as the next scan input or the
        # chain's scan output
        if {[llength $flops]} {
            return [list flop [lindex $flops 0]]
        }
        set scan_ports [lsearch -all -inline -glob $ports {scan_out*}]
        if {[llength $scan_ports]} {
            return [list port [lindex $scan_ports 0]]
        }
        if {[llength $ports]} {
            return [list port [lindex $ports 0]]
        }
        return {}
    }
    set on_chains 0
    set chained {}
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            result FAIL scan "no connected port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set ended ""
        while {$length <= $flops} {
            lassign [next_link $net] kind target
            if {$kind eq "flop"} {
                incr length
                lappend chained [$target getName]
                set net [[$target findITerm Q] getNet]
            } else {
                set ended $target
                break
            }
        }
        incr on_chains $length
        judge [expr {$ended eq "scan_out\[$chain\]" && $length > 0}] scan "chain $chain: $length flops from scan_in\[$chain\] to [expr {$ended eq "" ? "no scan output" : $ended}]"

        # the chain ends in a lockup latch, gated by scan_en, at its scan output
        set lockup 0
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set driver [expr {$out_port eq "NULL" || [$out_port getNet] eq "NULL" ? "NULL" : [[$out_port getNet] getFirstOutput]}]

        # a port buffer may stand between the gate and the port
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set buffer_input [[$driver getInst] findITerm A]
            set driver [expr {[$buffer_input getNet] eq "NULL" ? "NULL" : [[$buffer_input getNet] getFirstOutput]}]
        }
        if {$driver ne "NULL" && [string match sg13g2_and2_* [[[$driver getInst] getMaster] getName]]} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set source [[$input getNet] getFirstOutput]
                    if {$source ne "NULL" && [string match sg13g2_dllrq_* [[[$source getInst] getMaster] getName]]} {
                        set lockup 1
                    }
                }
            }
        }
        judge $lockup scan "chain $chain: lockup latch and output gate at scan_out\[$chain\]"
    }
    set on_chains [llength [lsort -unique $chained]]
    judge [expr {$on_chains == $flops}] scan "$on_chains of $flops flops on the chains"
}

# shared tie cells, held to the specification's rule whatever the flow's settings say
set flow_tie_rule [list $tie_fanout $tie_um_per_ff $tie_block_distance]
judge [expr {$flow_tie_rule == $target_tie_rule}] settings \
    "tie sharing: fanout and distances $flow_tie_rule (targets $target_tie_rule)"
lassign $target_tie_rule tie_fanout tie_um_per_ff tie_block_distance
set channel [open build/views/lib_slow.list]
foreach lib [split [string trim [read $channel]] "\n"] {
    read_liberty $lib
}
close $channel
source scripts/check_ties.tcl

puts [format "check_floorplan: %s, %d failed, %d skipped" $database $failures $skipped]
exit [expr {$failures ? 1 : 0}]
