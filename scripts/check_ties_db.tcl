# usage: CHECK_DB=... TIE_LIBS="a.lib b.lib" TIE_RULE="8 9.2 100" openroad -exit
# scripts/check_ties_db.tcl, the rule being the fanout, the distance in um a fF of pin
# capacitance and the distance to a partition's pins, with the slow Liberty views
# The shared-tie rule on any level's placed or routed database.
set failures 0
proc result {verdict item text} {
    global failures
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-12s %s" $verdict $item $text]
}
proc judge {ok item text} {
    result [expr {$ok ? "PASS" : "FAIL"}] $item $text
}

set database $::env(CHECK_DB)
if {![file isfile $database]} {
    puts "check_ties: no database $database"
    exit 1
}
read_db $database
foreach lib $::env(TIE_LIBS) {
    read_liberty $lib
}
lassign $::env(TIE_RULE) tie_fanout tie_um_per_ff tie_block_distance
source scripts/check_ties.tcl
puts [format "check_ties: %s, %d failed" $database $failures]
exit [expr {$failures ? 1 : 0}]
