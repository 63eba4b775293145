source flow/top/load.tcl

read_db $build/pins.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu_of {microns} {
    return [expr {round($microns * $::dbu)}]
}

# supplies of the cells, the SRAMs and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel centres from the placed partitions
foreach inst [$block getInsts] {
    if {[regexp {u_partition_([0-3])$} [$inst getName] -> index]} {
        set partition($index) $inst
    }
}
set west_centre [expr {[lindex [span $partition(0) x] 0] / 2.0}]
set middle_centre [expr {([lindex [span $partition(0) x] 1] + [lindex [span $partition(1) x] 0]) / 2.0}]

# TopMetal1 pairs (6 um straps 4 um apart) run upright at a pitch that puts one pair in the
# middle of every upright channel, so the spine and all three channels share one strap set. The
# offset names the centre of the first strap.
set tm1_width 6.0
set tm1_spacing 4.0
set tm1_pairs [expr {round(($middle_centre - $west_centre) / 75.0)}]
set tm1_pitch [expr {round(($middle_centre - $west_centre) / $tm1_pairs * 200) / 200.0}]
set tm1_offset [expr {$west_centre - ($tm1_width + $tm1_spacing) / 2.0}]

# TopMetal2 straps are 10 um wide. Wider than 5 um, they must keep 5 um to a neighbour over a
# parallel run of 50 um (TM2.bR), so the supply pair is 5 um apart and pairs are 100 um apart.
set tm2_width 10.0
set tm2_spacing 5.0
set tm2_pitch 100.0
set spine_bottom [lindex [span $partition(0) y] 1]
set spine_height [expr {[lindex [span $partition(2) y] 0] - $spine_bottom}]
set tm2_pair [expr {2 * $tm2_width + $tm2_spacing}]
set tm2_offset [expr {fmod($spine_bottom + ($spine_height - 2 * $tm2_pitch - $tm2_pair) / 2.0, $tm2_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
    -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
    -pitch $tm2_pitch -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAM grids
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and reach TopMetal1. Their 20 um
# pitch leaves Metal5 free for signals over the SRAMs.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partition grids, TopMetal1 supply pins joined to the TopMetal2 straps by via only
define_pdn_grid -name partition -macro -cells mqc_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# The partitions' ports leave their corridors on every Metal4 track, and the strips in front of
# the corridors hold no cells (flow/top/floorplan.tcl). A TopMetal1 strap that ends in such a
# strip drops a via stack to the rails there, 5.6 um wide on Metal2 to Metal5, 4.4 um from the
# partition's edge: in run r13 the router kept two shorts between port nets of partition 0 beside
# one. The stacks and their pads inside the strips go. The rails there feed no cell, and each
# strap is fed by its stacks beyond the strip.
set strips {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} continue
    set box [$blockage getBBox]
    foreach index {0 1 2 3} {
        set edge [$partition($index) getBBox]
        if {[$box yMin] == [$edge yMax] || [$box yMax] == [$edge yMin]} {
            lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}
if {[llength $strips] != 4} {
    error "pdn: [llength $strips] fan-out strips found, not 4"
}
set removed 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
            foreach strip $strips {
                lassign $strip x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "pdn: $removed vias and pads removed in the fan-out strips"

check_power_grid -net VDD
check_power_grid -net VSS

# TM2.bR on the straps as drawn, 5 um to a neighbour where either line is wider than 5 um and
# they run side by side for over 50 um, else the plain 2 um
set tm2 {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend tm2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set tm2_checked 0
foreach first $tm2 {
    foreach second $tm2 {
        if {$first eq $second} continue
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set wide [expr {min($ay1 - $ay0, $ax1 - $ax0) > [dbu_of 5.0] || min($by1 - $by0, $bx1 - $bx0) > [dbu_of 5.0]}]
        if {$gap_y < 0 || $gap_x >= 0} continue
        incr tm2_checked
        set needed [expr {$wide && $run > [dbu_of 50.0] ? [dbu_of 5.0] : [dbu_of 2.0]}]
        if {$gap_y < $needed} {
            error [format "TopMetal2 lines at y %.2f and %.2f um are %.2f um apart, %.2f needed" \
                [expr {$ay0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
                [expr {$gap_y / double($dbu)}] [expr {$needed / double($dbu)}]]
        }
    }
}
puts "pdn: TopMetal2 spacing held on [llength $tm2] lines, $tm2_checked pairs"

write_db $build/pdn.odb
