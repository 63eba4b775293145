# Sourced by each level's placement stage once global placement has placed the loads, with
# tie_fanout and the distances of flow/tie_rule.tcl set. Synthesis and repair_tie_fanout leave one tie cell for each
# tied pin; here the pins of each tie kind are grouped by place, every group keeps one tie cell
# placed at its median, and the other ties go. The rule is derived in the specification's
# floorplan section.

set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]

# A group's tie sits at the median of its pins. The grouping keeps 5 um of each pin's distance
# free for the legalizer, which moves the tie to a row and site later.
set tie_legalizer_allowance 5.0
source flow/tie_rule.tcl
set tie_blocked [tie_blocked_boxes]
proc tie_reach_of {iterm} {
    global tie_legalizer_allowance tie_dbu
    set limit [tie_limit $iterm]
    return [expr {$limit < 0 ? 1e12 : round(($limit - $tie_legalizer_allowance) * $tie_dbu)}]
}

proc tie_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Each load is {x y iterm limit}. A group that is too large or too wide is cut at the median of
# its longer side, into parts sized so that every part can reach the fanout limit.
proc tie_groups {loads} {
    global tie_fanout
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    lassign [tie_site $::tie_blocked [tie_median $xs] [tie_median $ys]] x y
    set beyond 0
    foreach load $loads {
        if {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y) > [lindex $load 3]} {
            set beyond 1
        }
    }
    set count [llength $loads]
    if {$count == 1 || ($count <= $tie_fanout && !$beyond)} {
        return [list [list $x $y $loads]]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set parts [expr {max(2, ($count + $tie_fanout - 1) / $tie_fanout)}]
    set first [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]

    # a group within the fanout but too wide is cut at its largest gap instead
    if {$count <= $tie_fanout} {
        set gap -1
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$step > $gap} {
                set gap $step
                set first $index
            }
        }
    }
    return [concat [tie_groups [lrange $sorted 0 [expr {$first - 1}]]] [tie_groups [lrange $sorted $first end]]]
}

set tie_before 0
set tie_after 0
set tie_added 0
foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {

    # every load of every tie of this kind, with the tie that drives it
    set loads {}
    set ties {}
    foreach inst [$tie_block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} {
            error "share_ties: [$inst getName] drives nothing"
        }
        if {[llength [$net getBTerms]] > 0} {
            error "share_ties: [$inst getName] drives a port"
        }
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $iterm [tie_reach_of $iterm]]
            set driver([$iterm getId]) $inst
        }
    }
    incr tie_before [llength $ties]
    if {[llength $loads] == 0} continue

    # One tie a group: the tie of the load nearest the median stays and moves there. A tie
    # that already serves another group is not taken twice, and a group left with none gets
    # a new one.
    set kept {}
    foreach group [tie_groups $loads] {
        lassign $group x y members
        set best ""
        set best_distance 0
        foreach load $members {
            set candidate $driver([[lindex $load 2] getId])
            if {[dict exists $kept [$candidate getName]]} continue
            set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [odb::dbInst_create $tie_block [[ord::get_db] findMaster $tie_master] "shared_tie_[incr tie_added]"]
            [$best findITerm $tie_pin] connect [odb::dbNet_create $tie_block "shared_tie_net_$tie_added"]
            lappend ties $best
        }
        set net [[$best findITerm $tie_pin] getNet]
        foreach load $members {
            set iterm [lindex $load 2]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set master [$best getMaster]
        $best setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $best setPlacementStatus PLACED
        dict set kept [$best getName] 1
    }

    foreach inst $ties {
        if {[dict exists $kept [$inst getName]]} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {[llength [$net getITerms]] != 1} {
            error "share_ties: [$inst getName] still has loads"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    incr tie_after [dict size $kept]
    puts [format "share_ties: %s, %d pins, %d ties kept of %d" $tie_master [llength $loads] [dict size $kept] [llength $ties]]
}
global_connect
puts [format "share_ties: %d tie cells in place of %d, fanout %d, distance %.1f um a fF of pin capacitance" \
    $tie_after $tie_before $tie_fanout $tie_um_per_ff]
