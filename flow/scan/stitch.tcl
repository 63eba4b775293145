set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# input port behind a net, through buffers and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# a net that drives nothing goes, and so does the logic left behind it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [loads $net]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set inputs {}
        set used 0
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $input
            }
        }
        if {$used} {
            continue
        }
        puts "scan stitch: removed [$inst getName] ([$master getName]), which drove only a scan port"
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_unloaded $input
        }
    }
}

# nearest neighbour from a start point; units are {x y flops}, and a unit's
# flops stay together in their order
proc nearest_neighbour {units start} {
    set order {}
    lassign $start x y
    while {[llength $units]} {
        set index 0
        set nearest 0
        set nearest_distance -1
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            incr index
        }
        set flops [lindex $units $nearest 2]
        set units [lreplace $units $nearest $nearest]
        lappend order {*}$flops
        lassign [center [[lindex $flops end] getBBox]] x y
    }
    return $order
}

# every chain's clock, and where its segment ends
if {[$block findInst scan_lockup_0] ne "NULL"} {
    error "scan stitch: the design is stitched already"
}
foreach variable {scan_chain_clocks scan_chain_end} {
    if {![info exists $variable]} {
        error "scan stitch: $variable is not set"
    }
}
if {$scan_chain_end ni {scan_out scan_in_loads}} {
    error "scan stitch: scan_chain_end is $scan_chain_end, not scan_out or scan_in_loads"
}

# scan flip-flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        error "scan stitch: [$inst getName] is still a $master; run the scan replacement first"
    }
    if {![string match sg13g2_sdf* $master]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed"
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_chain_clocks} {
        error "scan stitch: [$inst getName] is clocked from '$clock', which no chain takes"
    }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        error "scan stitch: [$inst getName] has no scan enable from scan_en"
    }
    set clock_of($inst) $clock
    lappend flops $inst
}

# A synchronizer's first stage is followed on its chain by its second stage,
# which its Q already feeds, so the stage still drives one flip-flop only.
# First stages are named meta (sync_2ff) or u_meta (reset_sync, built from
# kit cells).
set synchronizer_first {(^|\.)(u_)?meta(\\?\[[0-9]+\\?\])?($|\$)}
foreach inst $flops {
    if {![regexp $synchronizer_first [$inst getName]]} {
        continue
    }
    set next {}
    foreach iterm [loads [[$inst findITerm Q] getNet]] {
        if {[info exists clock_of([$iterm getInst])] && [[$iterm getMTerm] getName] eq "D"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "scan stitch: synchronizer stage [$inst getName] feeds [llength $next] flip-flops"
    }
    set follower($inst) [lindex $next 0]
    set followed([lindex $next 0]) 1
}

# units: a flip-flop, or a synchronizer with its stages in order
set units {}
foreach inst $flops {
    if {[info exists followed($inst)]} {
        continue
    }
    set members [list $inst]
    while {[info exists follower([lindex $members end])]} {
        lappend members $follower([lindex $members end])
    }
    lassign [center [$inst getBBox]] x y
    lappend units [list $x $y $members]
}

# chain ends: the scan_in port, and the scan_out port or what scan_in drove
set chains [llength $scan_chain_clocks]
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set head_net($chain) [$scan_in getNet]
    if {$head_net($chain) eq "NULL"} {
        set head_net($chain) [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $head_net($chain)
    }
    set head_at($chain) [center [$scan_in getBBox]]

    # past a port buffer
    set pins [loads $head_net($chain)]
    if {[llength $pins] == 1 && [is_buffer [[lindex $pins 0] getInst]]} {
        set buffer [[lindex $pins 0] getInst]
        set head_net($chain) [[$buffer findITerm X] getNet]
        if {$head_net($chain) eq "NULL"} {
            set head_net($chain) [odb::dbNet_create $block "[$buffer getName].scan"]
            [$buffer findITerm X] connect $head_net($chain)
        }
        set head_at($chain) [center [$buffer getBBox]]
    }

    if {$scan_chain_end eq "scan_out"} {
        set tail($chain) $scan_out
        set net [$scan_out getNet]
        if {$net ne "NULL"} {
            set iterm [driver $net]
            if {$iterm ne "" && [is_buffer [$iterm getInst]] && [llength [$net getBTerms]] == 1 && ![llength [loads $net]]} {
                set tail($chain) [[$iterm getInst] findITerm A]
            }
        }
    } else {
        set tail($chain) [loads $head_net($chain)]
        if {![llength $tail($chain)]} {
            error "scan stitch: scan_in\[$chain\] drives nothing to put the chain ahead of"
        }
    }
    set tail_at($chain) [center [[lindex $tail($chain) 0] getBBox]]
}

# chains of one clock: slabs of equal flop count along the wider spread,
# each ordered by nearest neighbour from its scan_in
foreach clock [lsort -unique $scan_chain_clocks] {
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {[lindex $scan_chain_clocks $chain] eq $clock} {
            lappend members $chain
        }
    }
    set domain {}
    set total 0
    foreach unit $units {
        if {$clock_of([lindex $unit 2 0]) eq $clock} {
            lappend domain $unit
            incr total [llength [lindex $unit 2]]
        }
    }
    if {[llength $domain] < [llength $members]} {
        error "scan stitch: [llength $domain] flip-flops on $clock cannot fill [llength $members] chains"
    }

    set xs [lsort -integer -index 0 $domain]
    set ys [lsort -integer -index 1 $domain]
    set axis [expr {[lindex $xs end 0] - [lindex $xs 0 0] >= [lindex $ys end 1] - [lindex $ys 0 1] ? 0 : 1}]
    array unset slab
    set count 0
    foreach unit [lsort -integer -index $axis $domain] {
        lappend slab([expr {min([llength $members] - 1, $count * [llength $members] / $total)}]) $unit
        incr count [llength [lindex $unit 2]]
    }
    if {[array size slab] != [llength $members]} {
        error "scan stitch: the flip-flops on $clock fill [array size slab] of [llength $members] chains"
    }

    foreach chain $members number [lsort -integer [array names slab]] {
        set order_of($chain) [nearest_neighbour $slab($number) $head_at($chain)]
        set length 0
        set at $head_at($chain)
        foreach inst $order_of($chain) {
            set next [center [$inst getBBox]]
            incr length [distance $at $next]
            set at $next
        }
        set length_of($chain) [expr {$length + [distance $at $tail_at($chain)]}]
    }
}

# stitching, with a lockup latch on the last flip-flop's clock
set report [open $build/scan_chains.txt w]
puts $report "design [$block getName]"
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous $head_net($chain)
    foreach inst $order_of($chain) {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The latch sits at the chain's end, so that it reaches the port in the
    # half cycle after it opens; the next detailed placement legalizes it.
    set last [lindex $order_of($chain) end]
    set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${chain}_tie"]
    set core [$block getCoreArea]
    lassign $tail_at($chain) x y
    foreach inst [list $lockup $tie] {
        set master [$inst getMaster]
        $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
            [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $inst setPlacementStatus PLACED
    }
    set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_reset_n"]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]

    set out [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$lockup findITerm Q] connect $out
    foreach pin $tail($chain) {
        set old [$pin getNet]
        if {$old ne "NULL"} {
            $pin disconnect
            remove_unloaded $old
        }
        $pin connect $out
    }

    set flop_count [llength $order_of($chain)]
    set wire [expr {double($length_of($chain)) / $dbu}]
    puts [format "scan stitch: chain %d on %s, %d flip-flops, %.0f um from scan_in to the chain's end" \
        $chain [lindex $scan_chain_clocks $chain] $flop_count $wire]
    puts $report [format "chain %d clock %s flops %d wire_um %.0f" $chain [lindex $scan_chain_clocks $chain] $flop_count $wire]
    foreach inst $order_of($chain) {
        puts $report "  [$inst getName]"
    }
}
close $report

# every scan flip-flop on a chain
set stitched 0
foreach inst $flops {
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data eq "NULL" || $scan_data eq [[$inst findITerm Q] getNet]} {
        error "scan stitch: [$inst getName] is on no chain"
    }
    incr stitched
}
puts "scan stitch: $stitched flip-flops on $chains chains"
