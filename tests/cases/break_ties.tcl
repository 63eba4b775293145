# usage: BREAK_DB=in.odb BREAK_OUT=out.odb openroad -exit tests/cases/break_ties.tcl
# A copy of a placed database that breaks the shared-tie rule twice: the loads of two tie
# nets joined on one tie (fanout over 8), and another tie moved 200 um from its loads.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        set net [[$inst findITerm L_HI] getNet]
        if {[llength [$net getITerms]] >= 5} {
            lappend ties $inst
        }
    }
    if {[llength $ties] == 3} break
}
if {[llength $ties] < 3} {
    error "break_ties: fewer than three tie nets with four loads or more"
}
lassign $ties first second third
set target [[$first findITerm L_HI] getNet]
foreach iterm [[[$second findITerm L_HI] getNet] getITerms] {
    if {[$iterm getInst] eq $second} continue
    $iterm disconnect
    $iterm connect $target
}
lassign [$third getLocation] x y
$third setPlacementStatus PLACED
$third setLocation [expr {$x + 200 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(BREAK_OUT)
puts "break_ties: [llength [$target getITerms]] pins on [$first getName], [$third getName] moved 200 um"
