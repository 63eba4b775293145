# Sourced with a database and the slow Liberty views loaded, judge and result defined, and
# tie_fanout and the figures of flow/tie_rule.tcl set: every tie net is held to the shared-tie rule of the specification's floorplan section.
source flow/tie_rule.tcl
set tie_nets 0
set tie_pins 0
set tie_over_fanout {}
set tie_over_distance {}
set tie_worst 0.0
set tie_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
        lappend tie_over_fanout "[$inst getName] (no net)"
        continue
    }
    lassign [$output getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    incr tie_nets
    set loads 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        incr loads
        lassign [$iterm getAvgXY] found load_x load_y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] load_x load_y
        }
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($tie_dbu)}]
        set limit [tie_limit $iterm]
        if {$limit < 0} continue
        set tie_worst [expr {max($tie_worst, $distance / $limit)}]
        if {$distance > $limit} {
            lappend tie_over_distance [format "%s to %s/%s %.1f um" [$inst getName] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
        }
    }
    incr loads [llength [$net getBTerms]]
    incr tie_pins $loads
    if {$loads > $tie_fanout || $loads == 0} {
        lappend tie_over_fanout "[$inst getName] ($loads loads)"
    }
}
judge [expr {$tie_nets > 0}] ties "$tie_nets tie cells drive $tie_pins pins"
judge [expr {[llength $tie_over_fanout] == 0}] ties \
    "fanout 1 to $tie_fanout on every tie net, [llength $tie_over_fanout] outside: [lrange $tie_over_fanout 0 4]"
judge [expr {[llength $tie_over_distance] == 0}] ties [format "every load within %.1f um a fF of its input capacitance, partition pins within %.0f um (worst %.0f%% of its limit), %d beyond: %s" \
    $tie_um_per_ff $tie_block_distance [expr {100 * $tie_worst}] [llength $tie_over_distance] [lrange $tie_over_distance 0 4]]
