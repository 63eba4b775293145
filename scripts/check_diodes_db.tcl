# usage: CHECK_DB=... DIODE_REACH=20 openroad -exit scripts/check_diodes_db.tcl
# Every top-level gate that a partition output drives has an antenna diode on its net within
# DIODE_REACH um of its pin (the rule of flow/top/partition_diodes.tcl), on the top's placed or
# routed database. A database without partitions, or with no such gate, fails.
set database $::env(CHECK_DB)
if {![file isfile $database]} {
    puts "check_diodes: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(DIODE_REACH)
set gates 0
set failures 0
set worst 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mqc_partition"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes $other
            }
        }
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
            incr gates
            lassign [$load getAvgXY] found x y
            set nearest -1
            foreach diode $diodes {
                lassign [$diode getAvgXY] found diode_x diode_y
                set distance [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($dbu)}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                }
            }
            set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
            if {$nearest < 0 || $nearest > $reach} {
                incr failures
                puts [format "FAIL  diode  %s on %s: nearest diode %s" $pin [$net getName] \
                    [expr {$nearest < 0 ? "none" : [format "%.1f um" $nearest]}]]
            } elseif {$nearest > $worst} {
                set worst $nearest
            }
        }
    }
}
if {$gates == 0} {
    puts "check_diodes: $database has no top-level gate driven by a partition"
    exit 1
}
puts [format "check_diodes: %s, %d gates driven by a partition, farthest passing diode %.1f um (limit %s), %d failed" \
    $database $gates $worst $reach $failures]
exit [expr {$failures ? 1 : 0}]
