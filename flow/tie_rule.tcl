# The distance that a tied pin may lie from its tie cell, in um, with tie_um_per_ff and
# tie_block_distance set, as derived in the specification's floorplan section: in proportion
# to the pin's input capacitance in the Liberty views loaded (the smallest over the corners),
# and a fixed distance for the pins of a hardened partition. An antenna diode has no gate and
# no limit (-1).
proc tie_limit {iterm} {
    global tie_capacitance tie_um_per_ff tie_block_distance
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {$name eq "sg13g2_antennanp"} {
        return -1
    }
    if {[$master isBlock] && ![string match RM_IHPSG13_* $name]} {
        return $tie_block_distance
    }
    if {![info exists tie_capacitance($name)]} {
        set cells [get_lib_cells -quiet */$name]
        if {![llength $cells]} {
            error "tie rule: no Liberty view of $name"
        }
        foreach cell $cells {
            foreach port [get_lib_pins -of_objects $cell] {
                set key $name/[get_full_name $port]
                set value [expr {1000.0 * [get_property $port capacitance]}]
                if {![info exists tie_capacitance($key)] || $value < $tie_capacitance($key)} {
                    set tie_capacitance($key) $value
                }
            }
        }
        set tie_capacitance($name) 1
    }
    set key $name/[[$iterm getMTerm] getName]
    if {![info exists tie_capacitance($key)]} {
        error "tie rule: no Liberty capacitance of $key"
    }
    return [expr {$tie_um_per_ff * $tie_capacitance($key)}]
}

# Placement keep-outs and macros, where no tie can stand, as boxes in database units.
proc tie_blocked_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# A tie's place for a point that may fall in a keep-out or a macro (the pins of an SRAM lie on
# its edge, behind a keep-out): the nearest point outside, 2 um clear.
proc tie_site {boxes x y} {
    set clear [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
            set steps [list [list [expr {$x1 - $clear}] $y [expr {$x - $x1}]] [list [expr {$x2 + $clear}] $y [expr {$x2 - $x}]] \
                [list $x [expr {$y1 - $clear}] [expr {$y - $y1}]] [list $x [expr {$y2 + $clear}] [expr {$y2 - $y}]]]
            lassign [lindex [lsort -integer -index 2 $steps] 0] x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# The free row site nearest to a point, within radius um, for a tie of the given master: a
# place that needs no legalization, or an empty list. Used where the legalizer pushed a tie
# from a crowded place.
proc tie_free_site {master boxes x y radius {over_movable 0}} {
    set block [ord::get_db_block]
    set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set height [$master getHeight]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
        if {$over_movable && [$inst getPlacementStatus] eq "PLACED"} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 < $x - $reach || $x1 > $x + $reach || $y2 < $y - $reach || $y1 > $y + $reach} continue
        lappend taken $box
    }
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $y + $reach || [$box yMin] + $height < $y - $reach} continue
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
        set step [[$row getSite] getWidth]
        set first [expr {[$box xMin] + max(0, ($x - $reach - [$box xMin]) / $step) * $step}]
        for {set site_x $first} {$site_x + $width <= [$box xMax] && $site_x <= $x + $reach} {incr site_x $step} {
            set distance [expr {abs($site_x + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
            if {$distance <= $reach} {
                lappend candidates [list $site_x [$box yMin] $distance [$row getOrient]]
            }
        }
    }
    foreach candidate [lsort -integer -index 2 $candidates] {
        lassign $candidate site_x site_y distance orient
        set free 1
        foreach box $taken {
            lassign $box x1 y1 x2 y2
            if {$site_x < $x2 && $x1 < $site_x + $width && $site_y < $y2 && $y1 < $site_y + $height} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $site_x $site_y $orient]
        }
    }
    return {}
}
