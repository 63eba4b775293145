# Nets that a detailed route leaves in a violation, and their repair. In run r13 the top's router
# kept two shorts between partition 0's port nets at its corridor mouth from its 20th iteration to
# its 57th, where run r12, with nearly the same placement, routed clean at its 31st. Destroying
# those nets' wires and routing them again from new guides gives the router a fresh start there.

# The router's iteration limit. Runs r11 and r12 ended clean at the 34th and 31st iteration; past
# 40 the router of run r13 only repeated the same two shorts.
set route_iterations 40

proc violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# routes the nets of the report's violations again, for up to ROUNDS rounds, and returns the
# number of violations left
proc reroute_violations {report rounds iterations} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [violation_nets $report]
        if {![llength $nets]} break
        puts "reroute_violations: round $round, [llength $nets] nets in violations routed again"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
    }
    set markers 0
    if {[file exists $report]} {
        set channel [open $report]
        set markers [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    return $markers
}
