source flow/partition/setup.tcl

foreach lef [read_list $views/lef.list] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design mqc_partition
read_constraints

# the mapper's buffers go, repair sizes the nets again after placement
remove_buffers

# scan flip-flops before the power grid, since scan replacement fails on IHP once the grid exists
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

# tie cells, one for each tied pin
set tie_separation 5
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $tie_separation [get_lib_pins */sg13g2_tiehi/L_HI]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placed area: the netlist with scan flops, an allowance for port and repair buffers, and the
# shared tie cells. Here every tied pin still has a tie of its own. Both figures were measured
# at detailed placement in run r12e: buffers added 5.4% to the rest, and placement shared the
# ties at 5.2 pins a tie.
set repair_allowance 0.054
set pins_per_tie 5.2
set cell_area 0.0
set tie_area 0.0
set tied_pins 0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $memory_master} {
        lappend memories $inst
        continue
    }
    if {[$master isBlock]} {
        error "floorplan: unexpected macro [$inst getName] ([$master getName])"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_tie* [$master getName]]} {
        set tie_area [expr {$tie_area + $area}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                incr tied_pins [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $memories] != 4} {
    error "floorplan: expected four $memory_master instances, found [llength $memories]"
}
set memory [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory getWidth]) / $dbu}]
set memory_height [expr {double([$memory getHeight]) / $dbu}]
set memory_area [expr {4 * $memory_width * $memory_height}]
set tie_cell_area [expr {[[[ord::get_db] findMaster sg13g2_tiehi] getWidth] * [[[ord::get_db] findMaster sg13g2_tiehi] getHeight] / double($dbu * $dbu)}]
set shared_tie_area [expr {ceil($tied_pins / $pins_per_tie) * $tie_cell_area}]
set placed_area [expr {$cell_area * (1 + $repair_allowance) + $shared_tie_area}]
puts [format "floorplan: %d cells, %.0f um2 of logic with scan flops, %d tied pins (%.0f um2 of ties, %.0f shared), %.0f um2 placed with %.1f%% for buffers, memories %.0f um2" \
    [expr {[llength [$block getInsts]] - 4}] $cell_area $tied_pins $tie_area $shared_tie_area $placed_area \
    [expr {100 * $repair_allowance}] $memory_area]

# Outline: the tallest 2:1 die on the snapping grid whose core, less the memories, holds the
# cells at the target utilization or above. The die snaps to 1.68 um in y and 3.36 um in x,
# so a mirrored copy keeps the top's track grid. The core rows start and end inside a 2.52 um
# margin.
set margin 2.52
set row_height 3.78
set site_width 0.48
proc core_box {height} {
    global aspect_ratio margin row_height site_width
    set width [expr {$aspect_ratio * $height}]
    set bottom [expr {ceil($margin / $row_height) * $row_height}]
    set rows [expr {int(($height - $bottom - $margin) / $row_height + 1e-6)}]
    set left [expr {floor($margin / $site_width) * $site_width}]
    set right [expr {$left + floor(($width - 2 * $left) / $site_width + 1e-6) * $site_width}]
    return [list $left $bottom $right [expr {$bottom + $rows * $row_height}]]
}
proc free_area {height} {
    global memory_area
    lassign [core_box $height] left bottom right top
    return [expr {($right - $left) * ($top - $bottom) - $memory_area}]
}

# two memory columns with the corridor between them, and two rows with a channel
set min_channel 200.0
set min_width [expr {2 * $memory_width + $corridor_width + 2 * $margin}]
set min_height [expr {max(2 * $memory_height + $min_channel + 2 * $margin, $min_width / $aspect_ratio)}]
set height_step 1.68
set die_height [expr {ceil($min_height / $height_step - 1e-6) * $height_step}]
while {$placed_area / [free_area [expr {$die_height + $height_step}]] >= $utilization} {
    set die_height [expr {$die_height + $height_step}]
}
puts [format "floorplan: %.2f um tall at %.1f%% utilization, the lower bound %.2f um" \
    $die_height [expr {100 * $placed_area / [free_area $die_height]}] $min_height]

# The outline was fixed for release 2.0 at 734.16 um tall, which the top's floorplan and the
# die-area goal take as given. The derivation above only checks that the cells still fit it.
set frozen_height 734.16
if {abs($die_height - $frozen_height) > 1e-6} {
    puts [format "floorplan: the derivation gives %.2f um, not the frozen %.2f um" $die_height $frozen_height]
}
if {$placed_area / [free_area $frozen_height] > $utilization + 0.009} {
    error [format "floorplan: %.1f%% utilization in the frozen outline, over %.1f%%" \
        [expr {100 * $placed_area / [free_area $frozen_height]}] [expr {100 * ($utilization + 0.009)}]]
}
set die_height $frozen_height
set die_width [expr {$aspect_ratio * $die_height}]
lassign [core_box $die_height] core_left core_bottom core_right core_top
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% estimated utilization" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100 * $placed_area / [free_area $die_height]}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# memories: bank 0 (context bit 9 = 0) in the north row at R0, bank 1 in the
# south row at MX, so every pin edge faces the channel; engine 0 west, engine 1 east
set center [expr {($core_left + $core_right) / 2}]
set west_x [expr {floor(($center - $corridor_width / 2 - $memory_width) / $site_width) * $site_width}]
set east_x [expr {ceil(($center + $corridor_width / 2) / $site_width) * $site_width}]
set north_y [expr {$core_top - $memory_height}]
set south_y $core_bottom
foreach inst $memories {
    set name [$inst getName]
    if {![regexp {engine\D*?(\d+).*bank\D*?(\d+)} $name -> engine bank]} {
        error "floorplan: cannot tell engine and bank of $name"
    }
    set x [expr {$engine == 0 ? $west_x : $east_x}]
    set y [expr {$bank == 0 ? $north_y : $south_y}]
    $inst setOrient [expr {$bank == 0 ? "R0" : "MX"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set placed($engine,$bank) $inst
    puts [format "floorplan: %s at %.2f %.2f %s" $name $x $y [$inst getOrient]]
}
if {[array size placed] != 4} {
    error "floorplan: memories do not fill two engines by two banks"
}

# keep-outs: a strip along each pin edge for pin access and hold buffers,
# and the memory sides that face cells; a strip between a memory and the core
# edge too narrow for useful rows is blocked whole; no memory keep-out reaches
# into the corridor between the northern memories
set pin_keepout 6.0
set min_strip 20.0
set strip_density 30
proc keepout {x1 y1 x2 y2} {
    global block dbu
    return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
foreach key [array names placed] {
    lassign [split $key ,] engine bank
    set box [$placed($key) getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {$engine == 0} {
        set outer [expr {$x1 - $core_left < $min_strip + $side_keepout ? $core_left : $x1 - $side_keepout}]
        set inner [expr {$bank == 0 ? $x2 : $x2 + $side_keepout}]
    } else {
        set outer [expr {$core_right - $x2 < $min_strip + $side_keepout ? $core_right : $x2 + $side_keepout}]
        set inner [expr {$bank == 0 ? $x1 : $x1 - $side_keepout}]
    }
    if {$bank == 0} {
        keepout [expr {min($outer, $inner)}] [expr {$y1 - $pin_keepout}] [expr {max($outer, $inner)}] $core_top
    } else {
        keepout [expr {min($outer, $inner)}] $core_bottom [expr {max($outer, $inner)}] [expr {$y2 + $pin_keepout}]
    }

    # the outer strip beside the memory reaches the channel only along its own length
    if {$outer != $core_left && $outer != $core_right} {
        set strip_x1 [expr {$engine == 0 ? $core_left : $outer}]
        set strip_x2 [expr {$engine == 0 ? $outer : $core_right}]
        set strip_y1 [expr {$bank == 0 ? $y1 - $pin_keepout : $core_bottom}]
        set strip_y2 [expr {$bank == 0 ? $core_top : $y2 + $pin_keepout}]
        create_blockage -region [list $strip_x1 $strip_y1 $strip_x2 $strip_y2] -max_density $strip_density
    }
}

cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width $min_strip

# The corridor carries only the port wires, straight down on Metal2 and
# Metal4, so it gets no rows and a blockage of its own: cells there, and the
# rails' vias up to the TopMetal1 straps, took the tracks that the global
# route needed.
lassign [corridor] corridor_left corridor_bottom corridor_right
keepout $corridor_left $corridor_bottom $corridor_right $core_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($corridor_left * $dbu) - 1 && [$box xMax] <= round($corridor_right * $dbu) + 1 &&
        [$box yMin] >= round($corridor_bottom * $dbu) - 1} {
        odb::dbRow_destroy $row
    }
}

# macro legality: inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $memories {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

report_design_area
write_db $build/floorplan.odb
