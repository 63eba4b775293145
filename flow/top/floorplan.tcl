source flow/top/load.tcl

read_views_lef
read_views_lib
read_verilog $netlist
link_design brechin_mqc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu_of {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu_of $x] [dbu_of $y]
    $inst setPlacementStatus FIRM
}

# partition outline, from its abstract
set partition_master [[ord::get_db] findMaster mqc_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# Plain channels are 24 um wide. Metal2 and Metal4 run upright at 0.48 um, so a channel holds
# 50 tracks on each, 72 in all after the global-route adjustments of Metal2 and Metal4. The
# register port climbs the western, middle and eastern channels in groups of 27 wires, and the
# pin script checks each group against its channel.
set channel 24.0
set track_x 0.48
set track_y 0.42
set row_height 3.78

# Spine height. Both top SRAMs sit along the spine's upper edge, and below each one a band
# carries the nets that pass it, on Metal3 since the SRAM blocks Metal1 to Metal4. Run r06 had
# 121 nets crossing under the line-buffer SRAM (84 under the FIFO's), which at one Metal3 track
# each, less the global-route adjustment, need a band of 73 um. Metal5 over the SRAMs, cut by
# their supply straps, stays in reserve. The spine's cells fill less than a third of the bands,
# so the cell area sets no more. A 1 um gap on each side keeps the rails off the partition edges.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_halo 5.0
set crossing_nets 121
set crossing_band [expr {$crossing_nets * $track_y / (1.0 - [dict get $layer_adjustment Metal3])}]
set spine_margin 1.0
set spine_rows [expr {int(ceil(($sram_height + $sram_halo + $crossing_band) / $row_height))}]

# columns on the upright track grid, so that every partition keeps its pins on track
set column_x [list [snap_up $channel $track_x]]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $partition_width + $channel}] $track_x]
set die_width [expr {[lindex $column_x 1] + $partition_width + $channel}]

# partition rows on the horizontal track grid, the lower one R0 and the upper one mirrored so
# that both face the spine
set lower_y [snap_up $channel $track_y]
set rows_y [snap_up [expr {$lower_y + $partition_height + $spine_margin}] $track_y]
set rows_top [expr {$rows_y + $spine_rows * $row_height}]
set upper_y [snap_up [expr {$rows_top + $spine_margin}] $track_y]
set die_height [expr {$upper_y + $partition_height + $channel}]
set die_width [expr {[snap_up $die_width 0.01]}]
set die_height [expr {[snap_up $die_height 0.01]}]

puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, spine %.2f um (%d rows)" \
    $partition_width $partition_height $die_width $die_height \
    [expr {$upper_y - $lower_y - $partition_height}] $spine_rows]
puts [format "floorplan: channels west %.2f, middle %.2f, east %.2f, south %.2f, north %.2f um" \
    [lindex $column_x 0] [expr {[lindex $column_x 1] - [lindex $column_x 0] - $partition_width}] \
    [expr {$die_width - [lindex $column_x 1] - $partition_width}] $lower_y \
    [expr {$die_height - $upper_y - $partition_height}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# partitions by the index in their names, 0 and 1 below, 2 and 3 mirrored above
set partitions [instances_of mqc_partition]
if {[llength $partitions] != 4} {
    error "expected four mqc_partition instances, found [llength $partitions]"
}
foreach inst $partitions {
    if {![regexp {u_partition_([0-3])$} [$inst getName] -> index]} {
        error "unexpected partition instance [$inst getName]"
    }
    set x [lindex $column_x [expr {$index % 2}]]
    if {$index < 2} {
        place_fixed $inst $x $lower_y R0
    } else {
        place_fixed $inst $x $upper_y MX
    }
}

# Both top SRAMs sit along the upper edge of the spine with their pins facing down into the
# logic. The line buffer lies at the west end beside the input stage, and the output FIFO at
# the east end.
set srams [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $srams] != 2} {
    error "expected two top-level SRAMs, found [llength $srams]"
}
foreach inst $srams {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$rows_top - $height}]
    if {[string match "u_front.*" [$inst getName]]} {
        place_fixed $inst [lindex $column_x 0] $y R0
    } elseif {[string match "*merger*" [$inst getName]]} {
        set x [snap_down [expr {[lindex $column_x 1] + $partition_width - $width}] $track_x]
        place_fixed $inst $x $y R0
    } else {
        error "unexpected SRAM [$inst getName] at the top"
    }
}

# rows only in the spine, cut around the SRAMs with a 5 um halo
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
set site_width [$site getWidth]
set blocked {}
foreach inst $srams {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [dbu_of $sram_halo]}] [expr {[$box yMin] - [dbu_of $sram_halo]}] \
        [expr {[$box xMax] + [dbu_of $sram_halo]}] [expr {[$box yMax] + [dbu_of $sram_halo]}]]
}
for {set row 0} {$row < $spine_rows} {incr row} {
    set y0 [dbu_of [expr {$rows_y + $row * $row_height}]]
    set y1 [expr {$y0 + [dbu_of $row_height]}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    set segments [list [list 0 [expr {int([dbu_of $die_width] / $site_width) * $site_width}]]]
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} continue
        set cut {}
        foreach segment $segments {
            lassign $segment sx0 sx1
            if {$bx1 <= $sx0 || $bx0 >= $sx1} {
                lappend cut $segment
                continue
            }
            set left [expr {($bx0 / $site_width) * $site_width}]
            set right [expr {(($bx1 + $site_width - 1) / $site_width) * $site_width}]
            if {$left > $sx0} { lappend cut [list $sx0 $left] }
            if {$right < $sx1} { lappend cut [list $right $sx1] }
        }
        set segments $cut
    }
    foreach segment $segments {
        lassign $segment sx0 sx1
        odb::dbRow_create $block "spine_${row}_$sx0" $site $sx0 $y0 $orient HORIZONTAL \
            [expr {($sx1 - $sx0) / $site_width}] $site_width
    }
}

# Each partition's ports leave its corridor at one-track spacing, so a strip in front of the
# corridor stays free of cells to give the fan-out room on Metal3 and Metal5.
set fanout_depth 30.0
set fanout_margin 30.0
foreach inst $partitions {
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pin_x [$box xMin] [$box xMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$pin_x] - [dbu_of $fanout_margin]}]
    set x1 [expr {[tcl::mathfunc::max {*}$pin_x] + [dbu_of $fanout_margin]}]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [$box yMax]
        set y1 [expr {$y0 + [dbu_of $fanout_depth]}]
    } else {
        set y1 [$box yMin]
        set y0 [expr {$y1 - [dbu_of $fanout_depth]}]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# macros inside the die, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros [concat $partitions $srams]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# routing tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# scan flip-flops, before the power grid
source flow/scan/replace.tcl

write_db $build/floorplan.odb
