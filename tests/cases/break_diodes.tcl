# usage: BREAK_DB=in.odb BREAK_OUT=out.odb openroad -exit tests/cases/break_diodes.tcl
# A copy of the top's database that breaks the partition-diode rule once: the only diode on the
# net of one gate that a partition output drives moves 100 um away.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set target ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mqc_partition"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        set diodes {}
        set gates 0
        foreach other [$net getITerms] {
            set name [[[$other getInst] getMaster] getName]
            if {$name eq "sg13g2_antennanp"} {
                lappend diodes [$other getInst]
            } elseif {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                incr gates
            }
        }
        if {[llength $diodes] == 1 && $gates == 1} {
            set target [lindex $diodes 0]
            break
        }
    }
    if {$target ne ""} break
}
if {$target eq ""} {
    error "break_diodes: no partition output net with one gate and one diode"
}
lassign [$target getLocation] x y
$target setPlacementStatus PLACED
$target setLocation [expr {$x + 100 * [$block getDbUnitsPerMicron]}] $y
write_db $::env(BREAK_OUT)
puts "break_diodes: [$target getName] on [[[$target findITerm A] getNet] getName] moved 100 um"
