# Diodes beside memory inputs, after detailed routing. A memory input reaches
# its gate through the memory's own Metal2, whose ratio the LEF gives as
# ANTENNAMAXAREACAR (up to 73 on the address pins), and check_antennas leaves
# that ratio out. A pin therefore gets a diode beside it when the routed wire
# of its whole net could exceed what is left of the ratio, taken on the
# narrowest routing layer. The whole net bounds the wire that a layer can join
# to the gate before any diffusion.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set antenna_ratio 200.0
set diode_master [[ord::get_db] findMaster $antenna_cell]

# gate area and internal ratio of each memory pin
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set memory_masters [[$inst getMaster] getName] {}
    }
}
set pin_models {}
foreach lef [read_list $views/lef.list] {
    set master [file rootname [file tail $lef]]
    if {![dict exists $memory_masters $master]} {
        continue
    }
    set channel [open $lef]
    set pin ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set pin_models $master $pin {gate 0.0 ratio 0.0}
        } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> value]} {
            dict set pin_models $master $pin gate [expr {max($value, [dict get $pin_models $master $pin gate])}]
        } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> value]} {
            dict set pin_models $master $pin ratio [expr {max($value, [dict get $pin_models $master $pin ratio])}]
        }
    }
    close $channel
    dict set memory_masters $master $lef
}
dict for {master lef} $memory_masters {
    if {$lef eq "" || ![dict exists $pin_models $master]} {
        error "antenna_diodes: no LEF pin antenna model for $master"
    }
}

# the narrowest routing layer gives the most wire for an area
set wire_width 0.0
lassign [split $signal_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    set wire_width [expr {max($wire_width, [[$tech findRoutingLayer $level] getWidth] / double($dbu))}]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "antenna_diodes: net [$net getName] has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {$last ne {}} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } else {
            set last {}
        }
    }
    return [expr {$length / double([[$net getBlock] getDbUnitsPerMicron])}]
}

# pins over the rule, unless a diode already sits beside them
set diode_reach 20.0
set pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pin_models $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set model [dict get $pin_models $master [[$iterm getMTerm] getName]]
        if {[dict get $model ratio] == 0.0} {
            continue
        }
        set limit [expr {[dict get $model gate] * ($antenna_ratio * (1.0 - $antenna_margin / 100.0) - [dict get $model ratio]) / $wire_width}]
        set length [wire_length $net]
        if {$length <= $limit} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set covered 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                lassign [[$other getInst] getLocation] dx dy
                if {abs($dx - $x) + abs($dy - $y) <= $diode_reach * $dbu} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            lappend pins $iterm
            puts [format "antenna_diodes: %s/%s net %s, %.1f um of wire against %.1f um" \
                [$inst getName] [[$iterm getMTerm] getName] [$net getName] $length $limit]
        }
    }
}

# one diode outside the memory edge that holds the pin
# The kit's Liberty limits fanout to 8 and counts a diode as a load, so a net already at the limit
# gets a buffer there instead, which leaves the long wire on the buffer's input and gives the
# memory pin a short net of its own.
set max_fanout 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set locations {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set locations $inst [$inst getLocation]
    }
}
set touched {}
set diodes 0
set buffers 0
foreach iterm $pins {
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    set master [expr {$loads < $max_fanout ? $diode_master : $buffer_master}]
    set width [$master getWidth]
    set height [$master getHeight]
    set memory [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set edges [list [expr {$y - [$memory yMin]}] [expr {[$memory yMax] - $y}] [expr {$x - [$memory xMin]}] [expr {[$memory xMax] - $x}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set location [list [expr {$x - $width / 2}] [expr {[$memory yMin] - $height}]] }
        1 { set location [list [expr {$x - $width / 2}] [$memory yMax]] }
        2 { set location [list [expr {[$memory xMin] - $width}] [expr {$y - $height / 2}]] }
        3 { set location [list [$memory xMax] [expr {$y - $height / 2}]] }
    }
    set name antenna_memory_[regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
    set name [string trimright $name _]
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    dict set touched [$net getName] $net
    if {$master eq $diode_master} {
        [$cell findITerm A] connect $net
        incr diodes
    } else {
        set short [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm A] connect $net
        $iterm disconnect
        $iterm connect $short
        [$cell findITerm X] connect $short
        dict set touched [$short getName] $short
        incr buffers
        puts "antenna_diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind a buffer, its net has $loads loads"
    }
}
puts "antenna_diodes: [llength $pins] memory pins, $diodes diodes, $buffers buffers"

global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "antenna_diodes: illegal placement: $message"
}

# the nets of the diodes and of every cell the legalizer moved go back to the router
set moved 0
dict for {inst location} $locations {
    if {[$inst getLocation] ne $location} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "antenna_diodes: $moved cells moved, [dict size $touched] nets left for the router"
