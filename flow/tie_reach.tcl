# Sourced after a legalization, with tie_fanout and the distances of flow/tie_rule.tcl set. The
# legalizer can move a tie, or one of its loads, well beyond the distance that the grouping left
# room for (up to 215 um in run r12a, where the median was 4 um). Each load left beyond its
# distance moves to the nearest tie of its kind that has a free load and is near enough, or
# else gets a new tie on the nearest free row site, and the caller legalizes again.
source flow/tie_rule.tcl
set reach_block [ord::get_db_block]
set reach_dbu [$reach_block getDbUnitsPerMicron]
set reach_blocked [tie_blocked_boxes]

# The detailed placer takes no held cell in a partial blockage (the partition's strips beside its
# outer SRAMs fail its row check), so a new tie keeps out of them.
set reach_held_out $reach_blocked
foreach blockage [$reach_block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend reach_held_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# every tie with its place and load count, and the loads beyond their distance
set reach_ties {}
set reach_far {}
foreach inst [$reach_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    lassign [$output getAvgXY] found x y
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    lappend reach_ties [list $inst $master $output $x $y]
    set reach_loads([$inst getName]) $loads
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set limit [tie_limit $iterm]
        if {$limit >= 0 && (abs($load_x - $x) + abs($load_y - $y)) / double($reach_dbu) > $limit} {
            lappend reach_far [list $iterm $master $load_x $load_y [expr {round($limit * $reach_dbu)}] [$inst getName]]
        }
    }
}

set reach_moved 0
set reach_added 0
set reach_index 0
foreach entry $reach_far {
    lassign $entry iterm master x y limit old
    set best ""
    set best_distance 0
    foreach tie $reach_ties {
        lassign $tie inst tie_master output tie_x tie_y
        if {$tie_master ne $master || [$inst getName] eq $old || $reach_loads([$inst getName]) >= $tie_fanout} continue
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
            set best $tie
            set best_distance $distance
        }
    }
    $iterm disconnect
    if {$best ne ""} {
        lassign $best inst tie_master output
        $iterm connect [$output getNet]
        incr reach_loads([$inst getName])
        incr reach_moved
        continue
    }
    while {[$reach_block findInst "tie_reach_$reach_index"] ne "NULL"} {
        incr reach_index
    }
    set tie [odb::dbInst_create $reach_block [[ord::get_db] findMaster $master] "tie_reach_$reach_index"]
    set net [odb::dbNet_create $reach_block "tie_reach_net_$reach_index"]
    set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    $iterm connect $net
    [$tie findITerm $pin] connect $net
    # A new tie is held on its site, so that the next legalization, which the other new ties
    # crowd, moves its neighbours instead. Where no row site within reach is free, as in front of
    # an SRAM's pins, where its capture registers stand, it takes a site that only movable cells
    # hold.
    set radius [expr {0.8 * $limit / $reach_dbu}]
    set site [tie_free_site [$tie getMaster] $reach_held_out $x $y $radius]
    if {![llength $site]} {
        set site [tie_free_site [$tie getMaster] $reach_held_out $x $y $radius 1]
    }
    if {[llength $site]} {
        lassign $site site_x site_y orient
        $tie setOrient $orient
        $tie setLocation $site_x $site_y
        $tie setPlacementStatus FIRM
    } else {
        lassign [tie_site $reach_blocked $x $y] x y
        $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] [expr {$y - [[$tie getMaster] getHeight] / 2}]
        $tie setPlacementStatus PLACED
    }
    incr reach_added
}

# ties whose every load moved away
set reach_removed 0
foreach tie $reach_ties {
    lassign $tie inst master output
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr reach_removed
    }
}
global_connect

# Once every load is within reach, the ties are fixed in place, so that later repairs and their
# legalization move the loads' neighbours and not the ties. Moved by the repairs after the clock
# tree, the ties of SRAM inputs beside the corridor found no free site within reach (run r12f).
if {[llength $reach_far] == 0} {
    foreach tie $reach_ties {
        lassign $tie inst
        $inst setPlacementStatus FIRM
    }
}
puts "tie_reach: [llength $reach_far] loads beyond their distance, $reach_moved to a nearer tie, $reach_added to new ties, $reach_removed ties left without loads removed"
