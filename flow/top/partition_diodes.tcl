# Diodes beside the top's gates that a partition output drives. The partition's abstract has no
# antenna values, so the top's wires on these nets are checked against no gate or driver of the
# partition, and the strict reading of the kit's antenna rules counts a diode only where the
# layers evaluated so far join it to the gate. A diode that the legalizer put 35 um from its gate
# joined it only through Metal4 and Metal5, and the gate read 243.5 against 220 (run r12, the top's
# data_q[37]/D). Each such gate therefore has a diode within diode_reach um of its pin, on a free
# row site, and the diodes are fixed in place once every gate has one.
#
# partition_diodes REACH returns the names of the diodes that it placed or moved; the caller
# legalizes and calls it again until it returns none.
source flow/tie_rule.tcl

# the distance in um from each such gate's pin to its diode
set diode_reach 10.0

proc partition_diode_loads {} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mqc_partition"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
                lappend loads $load
            }
        }
    }
    return $loads
}

proc partition_diode_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc partition_diodes {reach_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set blocked [tie_blocked_boxes]
    set placed {}
    set far 0
    set unsited 0
    foreach load [partition_diode_loads] {
        set net [$load getNet]
        set diodes {}
        set near 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
            if {[partition_diode_distance $iterm $load] <= $reach} {
                set near 1
                break
            }
            lappend diodes $iterm
        }
        if {$near} continue
        incr far
        # a diode of this rule on the net that no other gate has within reach moves, or else a
        # new one is made
        set diode ""
        foreach iterm $diodes {
            if {![string match partition_diode_* [[$iterm getInst] getName]]} continue
            set serves 0
            foreach other [$net getITerms] {
                if {$other eq $load || ![$other isInputSignal] || [[$other getInst] getMaster] eq $master \
                        || [[[$other getInst] getMaster] isBlock]} continue
                if {[partition_diode_distance $iterm $other] <= $reach} {
                    set serves 1
                    break
                }
            }
            if {!$serves} {
                set diode [$iterm getInst]
                break
            }
        }
        if {$diode eq ""} {
            while {[$block findInst "partition_diode_[incr ::diodes]"] ne "NULL"} {}
            set diode [odb::dbInst_create $block $master "partition_diode_$::diodes"]
            [$diode findITerm A] connect $net
        }
        lassign [$load getAvgXY] found x y
        set site [tie_free_site $master $blocked $x $y [expr {0.5 * $reach_um}]]
        if {![llength $site]} {
            set site [tie_free_site $master $blocked $x $y [expr {0.9 * $reach_um}]]
        }
        set status PLACED
        if {![llength $site]} {
            # No free site is near enough: the diode takes a site beside the pin that no fixed cell
            # holds, and is fixed there, so that legalization moves the movable cells on it.
            incr unsited
            set site [tie_free_site $master $blocked $x $y [expr {0.5 * $reach_um}] 1]
            set status FIRM
        }
        $diode setPlacementStatus PLACED
        if {[llength $site]} {
            lassign $site site_x site_y orient
            $diode setOrient $orient
            $diode setLocation $site_x $site_y
            $diode setPlacementStatus $status
        } else {
            $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        }
        lappend placed [$diode getName]
    }
    if {$far == 0} {
        foreach inst [$block getInsts] {
            if {[string match partition_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
            }
        }
    }
    puts "partition_diodes: $far gates without a diode within $reach_um um, [llength $placed] diodes placed, $unsited of them on a site that movable cells held"
    return $placed
}
