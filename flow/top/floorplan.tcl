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

# Spine height. Both top SRAMs sit along the spine's upper edge with their pins facing down
# into the logic. The SRAMs block Metal1 to Metal4 only, so the nets that pass one run over it
# on Metal5 between the SRAM grid's straps, and no band below the SRAMs is kept for them. The
# spine must then hold the SRAMs with their halo, and its cells at 40% of its rows. At 45% the
# rows below the line buffer, which also hold the input stage and the west edge pins, were 66%
# full after repair and global route overflowed there (run r12a). A 1 um gap on each side keeps
# the rails off the partition edges.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_halo 5.0
set spine_density 0.40
set spine_margin 1.0

# The spine's cells as placed: the netlist with scan flip-flops, an allowance for port and
# repair buffers (5%), and the tie cells shared at 4.4 pins a tie (run r12e).
set repair_allowance 0.05
set pins_per_tie 4.4
set spine_cell_area 0.0
set tied_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $name -> drive]} {
        set master [[ord::get_db] findMaster sg13g2_sdfrbpq_$drive]
    }
    if {[string match sg13g2_tie* $name]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                incr tied_pins [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        continue
    }
    set spine_cell_area [expr {$spine_cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_area [expr {ceil($tied_pins / $pins_per_tie) * [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
set spine_cell_area [expr {$spine_cell_area * (1 + $repair_allowance) + $tie_area}]

# Rows of the spine that hold no cells: the SRAMs with the halo on three sides, and in front of
# each partition's corridor a strip kept for the ports' fan-out (30 um deep, 30 um beyond the
# outermost pins on each side).
set fanout_depth 30.0
set fanout_margin 30.0
set pin_x {}
foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_x [$box xMin] [$box xMax]
        }
    }
}
set pin_span [expr {([tcl::mathfunc::max {*}$pin_x] - [tcl::mathfunc::min {*}$pin_x]) / double($dbu)}]
set blocked_area [expr {2 * ($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo) + \
    4 * ($pin_span + 2 * $fanout_margin) * $fanout_depth}]
set spine_width [expr {2 * $partition_width + 3 * $channel}]
set cells_height [expr {($spine_cell_area / $spine_density + $blocked_area) / $spine_width}]
set sram_rows_height [expr {$sram_height + $sram_halo}]
set spine_rows [expr {int(ceil(max($cells_height, $sram_rows_height) / $row_height - 1e-6))}]
puts [format "floorplan: spine cells %.0f um2 with %d tied pins, %.2f um of rows for the cells at %.0f%%, %.2f um for the SRAMs, %d rows" \
    $spine_cell_area $tied_pins $cells_height [expr {100 * $spine_density}] $sram_rows_height $spine_rows]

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

# The global router works in 7.2 um tiles from the die origin. Where a partition's port edge
# lies less than 4.5 um from the tile boundary on the spine's side, that tile has no track
# left outside the partition and the ports cannot be reached (overflow at the upper corridors
# in runs r12b and r12c, with the edge 0.54 and 2.64 um into its tile). The upper row moves up
# a track at a time until its edge is far enough in.
set route_tile 7.2
set tile_clearance 4.5
if {$route_tile - fmod($lower_y + $partition_height, $route_tile) < $tile_clearance} {
    error [format "floorplan: the lower partitions' edge at %.2f um leaves its routing tile no room" \
        [expr {$lower_y + $partition_height}]]
}
while {fmod($upper_y, $route_tile) < $tile_clearance} {
    set upper_y [expr {$upper_y + $track_y}]
}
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
# the east end, each a halo from the die edge rather than in line with the partitions. The
# upper partitions' ports come down beside the inner end of each SRAM, and in line with the
# partitions that end left them 31 um, which overflowed at global route (run r12b).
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
        place_fixed $inst [snap_up $sram_halo $track_x] $y R0
    } elseif {[string match "*merger*" [$inst getName]]} {
        place_fixed $inst [snap_down [expr {$die_width - $sram_halo - $width}] $track_x] $y R0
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
