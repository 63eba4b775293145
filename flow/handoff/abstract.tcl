source flow/top/load.tcl

set level $::env(HANDOFF_LEVEL)
set handoff [setting HANDOFF build/handoff]
set out $handoff/$level
file mkdir $out

read_db build/$level/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The abstract blocks every layer that the level uses, so nothing is routed across it.
set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set text [read $channel]
close $channel

# The mirrored row of partitions at the top needs the symmetry, which the writer leaves out.
if {$level eq "mqc_partition"} {
    if {![regsub {(\n\s*SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
        error "abstract: no SIZE line in $lef"
    }
}

# pin shapes of the abstract, in database units from the die's lower left corner
proc lef_pins {text} {
    set pins [dict create]
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            dict set pins $name {}
        } elseif {[regexp {^\s*OBS\M} $line]} {
            break
        } elseif {$name ne "" && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            continue
        } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            dict lappend pins $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {
                expr {round($value * $::dbu)}
            }]]
        }
    }
    return $pins
}

proc database_box {box} {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - [$::die xMin]}] [expr {[$box yMin] - [$::die yMin]}] \
        [expr {[$box xMax] - [$::die xMin]}] [expr {[$box yMax] - [$::die yMin]}]
}

proc covered {shape shapes} {
    lassign $shape layer x1 y1 x2 y2
    foreach other $shapes {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$other_layer eq $layer && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
            return 1
        }
    }
    return 0
}

# every signal port with the pin shapes that the database gives it
set pins [lef_pins $text]
set mismatched {}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [database_box $box]
        }
    }
    if {![dict exists $pins $name]} {
        lappend mismatched "$name (no pin)"
        continue
    }
    foreach shape $shapes {
        if {![covered $shape [dict get $pins $name]]} {
            lappend mismatched "$name ([lindex $shape 0] shape missing)"
        }
    }
    foreach shape [dict get $pins $name] {
        if {![covered $shape $shapes]} {
            lappend mismatched "$name ([lindex $shape 0] shape not in the database)"
        }
    }
}
if {[llength $mismatched]} {
    error "abstract: [llength $mismatched] ports differ from the database: [lrange $mismatched 0 9]"
}
puts "abstract: $level, $signals signal ports as placed in the database"

if {$level eq "brechin_mqc"} {
    # pin edges and layers that the floorplan gives each interface
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    set rules {
        west {Metal3 Metal5} {clk rst_n pix_* scan_* test_mode}
        east {Metal3 Metal5} {out_*}
        south {Metal2 Metal4} {reg_*}
    }
    set misplaced {}
    dict for {name shapes} $pins {
        if {$name in {VDD VSS}} {
            continue
        }
        set expected ""
        foreach {edge layers patterns} $rules {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $edge
                    set expected_layers $layers
                }
            }
        }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            set edge [expr {$x1 == 0 ? "west" : $x2 == $width ? "east" : $y1 == 0 ? "south" : $y2 == $height ? "north" : "inside"}]
            dict incr placement "$edge $layer"
            if {$edge ne $expected || $layer ni $expected_layers} {
                lappend misplaced "$name on $layer at the $edge edge"
            }
        }
    }
    dict for {key count} $placement {
        lassign $key edge layer
        puts "abstract: $count pin shapes at the $edge edge on $layer"
    }
    if {[llength $misplaced]} {
        error "abstract: [llength $misplaced] pins off their floorplan edge or layer: [lrange $misplaced 0 9]"
    }

    # TopMetal2 straps as supply pins
    # The writer takes the supply pins from the ports alone, so any strap of the database's
    # special wiring that no pin shape covers is added to its net's pin here.
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend straps [database_box $box]
                }
            }
        }
        if {![llength $straps]} {
            error "abstract: $net_name has no TopMetal2 straps in the database"
        }
        set shapes [expr {[dict exists $pins $net_name] ? [dict get $pins $net_name] : {}}]
        set missing {}
        foreach strap $straps {
            if {![covered $strap $shapes]} {
                lappend missing $strap
            }
        }
        if {[llength $missing]} {
            set lines [list "      LAYER TopMetal2 ;"]
            foreach strap $missing {
                lassign $strap layer x1 y1 x2 y2
                lappend lines [format "        RECT  %s %s %s %s ;" {*}[lmap value [list $x1 $y1 $x2 $y2] {
                    expr {$value / double($dbu)}
                }]]
            }
            if {[dict exists $pins $net_name]} {
                set pattern "(\n  PIN $net_name\n(?:\[^\n]*\n)*?    PORT\n)"
                set insert "\\1[join $lines \n]\n"
            } else {
                set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
                set pattern "(\n)(  OBS\n)"
                set insert "\\1  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n[join $lines \n]\n    END\n  END $net_name\n\\2"
            }
            if {![regsub $pattern $text $insert text]} {
                error "abstract: cannot place the $net_name straps in $lef"
            }
        }
        puts "abstract: $net_name [llength $straps] TopMetal2 straps, [expr {[llength $straps] - [llength $missing]}] in the written pin, [llength $missing] added"
    }
    set pins [lef_pins $text]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && \
                        ![covered [database_box $box] [dict get $pins $net_name]]} {
                    error "abstract: a $net_name strap is still missing from $lef"
                }
            }
        }
    }
}

set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: $level written to $lef"
