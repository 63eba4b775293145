source flow/partition/setup.tcl
read_db $build/pins.odb

# supply nets, memory array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell rows and TopMetal1 straps, which are the partition's supply pins. The straps come in
# VDD and VSS pairs. One pair sits in the middle, in the 40 um gap between the southern
# memories, and the pitch, close to 60 um, puts a pair in the narrow strip between each outer
# memory and the core edge as well, since the short rows there reach no other strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_centre [expr {([$core xMax] + [$core xMin]) / 2.0 / $dbu}]
set memory_left $core_centre
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        set memory_left [expr {min($memory_left, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set strip_centre [expr {($core_left + $memory_left - $side_keepout) / 2.0}]
set strap_width 4.0
set strap_spacing 6.0
set strap_pairs [expr {round(($core_centre - $strip_centre) / 60.0)}]
set strap_pitch [expr {round(($core_centre - $strip_centre) / $strap_pairs * 200) / 200.0}]
set strap_offset [expr {$strip_centre - ($strap_width + $strap_spacing) / 2.0 - $core_left}]
puts [format "pdn: TopMetal1 pairs at %.3f um pitch, first VDD strap centred at %.2f um, strip centre %.2f, core centre %.2f" \
    $strap_pitch [expr {$core_left + $strap_offset}] $strip_centre $core_centre]
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins; the lower
# VDD! pins end 47 um up, so the pitch keeps two VDD straps over them
define_pdn_grid -name memory -macro -cells $memory_master -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# The port wires leave the corridor on every Metal2 and Metal4 track, and the middle strap
# pair's via stacks into the rails at the corridor's mouth took those tracks (global-route
# overflow there in run r12a). The stacks within 20 um below the corridor go. The rails
# there belong to full-width channel rows, which the other straps feed. The stacks' pads on
# the layers between go with their vias.
lassign [corridor] corridor_left corridor_bottom corridor_right
set mouth [list [expr {round($corridor_left * $dbu)}] [expr {round(($corridor_bottom - 20.0) * $dbu)}] \
    [expr {round($corridor_right * $dbu)}] [expr {round($corridor_bottom * $dbu)}]]
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            lassign $mouth x1 y1 x2 y2
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "pdn: $removed vias and pads removed at the corridor's mouth"

# every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "pdn: $unconnected supply pins are not connected"
}

write_db $build/pdn.odb
