# SRAM read-data capture registers and the SRAM clocks, shared by both levels

proc is_memory {inst} {
    return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# flip-flops whose D pin an SRAM data output drives, straight or through buffers, by output pin
proc sram_captures {memory} {
    set captures {}
    foreach iterm [$memory getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set flops {}
        set buffers {}
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[is_buffer $inst]} {
                    lappend buffers $inst
                    lappend nets [[$inst findITerm X] getNet]
                } elseif {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
                    lappend flops $inst
                }
            }
        }
        if {[llength $flops]} {
            dict set captures $iterm [list $flops $buffers]
        }
    }
    return $captures
}

# Each capture register is moved in front of the data pin that it samples, one row further out for
# each register of the pin, and any buffer between them is removed. Legalization then finds each a
# site nearby.
proc place_sram_captures {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    set removed {}
    foreach memory [$block getInsts] {
        if {![is_memory $memory]} continue
        set box [$memory getBBox]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {iterm found} [sram_captures $memory] {
            lassign $found flops buffers
            lappend removed {*}[lmap buffer $buffers {$buffer getName}]
            lassign [$iterm getAvgXY] ok x y
            set row 0
            foreach flop $flops {
                set width [[$flop getMaster] getWidth]
                set height [[$flop getMaster] getHeight]
                if {$y < $middle_y} {
                    set flop_y [expr {[$box yMin] - ($row + 1) * $row_height}]
                } else {
                    set flop_y [expr {[$box yMax] + $row * $row_height}]
                }
                $flop setLocation [expr {$x - $width / 2}] $flop_y
                $flop setPlacementStatus PLACED
                incr row
                incr moved
            }
        }
    }
    set removed [lsort -unique $removed]
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "$stage: [llength $removed] buffers removed, $moved SRAM capture registers placed beside their data pins"
}

# The clock net one gate above a flip-flop: the net on the clock pin of the clock gate that drives
# its clock through buffers, or the net ahead of its own leaf buffer where no gate does.
proc capture_gate_net {flop} {
    set net [[$flop findITerm CLK] getNet]
    set leaf_parent ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {![is_buffer $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$leaf_parent eq ""} {
            set leaf_parent $net
        }
    }
    if {$leaf_parent eq ""} {
        error "capture_gate_net: [$flop getName] has no clock buffer"
    }
    return $leaf_parent
}

# buffers and gates from the clock root down to a net
proc clock_depth {net} {
    set depth 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [incr depth] > 64} {
            error "clock_depth: [$net getName] does not reach the root"
        }
        set net [$input getNet]
    }
    return $depth
}

# Each SRAM's clock pins, held off the tree while it was built, get a buffer of their own driven
# by the net that clocks its capture registers' gate. The SRAM then sees the edge a gate and the
# gated branch before its capture registers do, which its 6.6 ns clock-to-output needs, and its
# inputs gain the same amount of hold. A net already at the fanout limit passes the load to its
# driver's input net, one buffer earlier.
proc clock_memories {stage memory_pins max_fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {memory pins} $memory_pins {
        set nets {}
        dict for {iterm found} [sram_captures $memory] {
            foreach flop [lindex $found 0] {
                dict incr nets [capture_gate_net $flop]
            }
        }
        if {![dict size $nets]} {
            error "$stage: [$memory getName] has no capture register"
        }
        set best ""
        foreach net [dict keys $nets] {
            if {$best eq "" || [clock_depth $net] < [clock_depth $best]} {
                set best $net
            }
        }
        while {[llength [$best getITerms]] - 1 >= $max_fanout} {
            set driver [$best getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                error "$stage: no clock net near [$memory getName] can take another load"
            }
            set best [[[$driver getInst] findITerm A] getNet]
        }
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x [expr {$pin_x / [llength $pins]}]
            incr y [expr {$pin_y / [llength $pins]}]
        }
        set master [[ord::get_db] findMaster sg13g2_buf_8]
        set name [regsub -all {[^A-Za-z0-9_]+} [$memory getName] _]
        set buffer [odb::dbInst_create $block $master clkbuf_memory_$name]
        set net [odb::dbNet_create $block clknet_memory_$name]
        $net setSigType CLOCK
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        set driver [$best getFirstOutput]
        puts [format "%s: %s clocked from %s (depth %d, %s), %d capture registers on %d gate nets" $stage \
            [$memory getName] [$best getName] [clock_depth $best] \
            [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}] \
            [llength [concat {*}[lmap found [dict values [sram_captures $memory]] {lindex $found 0}]]] [dict size $nets]]
    }
}
