# on-chip variation and clock slew inside the model's checks
# write_timing_model leaves out the derates, and the top derates only the model's delay arcs, so
# a setup or hold check at an input pin would lose the 5% on the partition's own clock and data
# paths. The checks are also taken with an ideal edge at the clock pin. Each input's check is
# moved by the slack that the derates and the clock pin's slew (clock_pin_slew) cost from that pin.
set clock_port [get_ports clk]
set check_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {$port ne $clock_port} {
        lappend check_inputs $port
    }
}
set_false_path -to [all_outputs]
set_input_delay 0.0 -clock clk $check_inputs

proc input_slacks {ports} {
    set slacks {}
    foreach port $ports {
        foreach side {max min} {
            set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                dict set slacks [get_name $port] $side [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $slacks
}

set_input_transition $clock_pin_slew $clock_port
set derated [input_slacks $check_inputs]
set_input_transition 0.0 $clock_port
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set nominal [input_slacks $check_inputs]

set shifts {}
dict for {name sides} $derated {
    dict for {side slack} $sides {
        set cost [expr {[dict get $nominal $name $side] - $slack}]
        dict set shifts $name $side $cost
    }
}

# a setup or recovery check grows by the late cost, a hold or removal check by the early one
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set side ""
set in_values 0
set moved 0
set largest 0.0
set output {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        set side ""
    } elseif {[regexp {timing_type\s*:\s*"?(setup|recovery)_} $line]} {
        set side max
    } elseif {[regexp {timing_type\s*:\s*"?(hold|removal)_} $line]} {
        set side min
    } elseif {[regexp {timing_type} $line]} {
        set side ""
    }
    if {$side ne "" && ([regexp {^\s*values\(} $line] || $in_values)} {
        if {![dict exists $shifts $pin $side]} {
            error "model_derates: no path from $pin for its [expr {$side eq "max" ? "setup" : "hold"}] check"
        }
        set shift [dict get $shifts $pin $side]
        set in_values [expr {![regexp {\)} $line]}]
        set rebuilt ""
        while {[regexp -indices {"([^"]*)"} $line quoted numbers]} {
            set values {}
            foreach number [split [string range $line {*}$numbers] ","] {
                lappend values [format %.5f [expr {[string trim $number] + $shift}]]
            }
            append rebuilt [string range $line 0 [lindex $quoted 0]] [join $values ,] "\""
            set line [string range $line [expr {[lindex $quoted 1] + 1}] end]
        }
        set line "$rebuilt$line"
        incr moved
        set largest [expr {max($largest, abs($shift))}]
    }
    lappend output $line
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts [format "model_derates: %d check tables moved, largest shift %.3f ns" $moved $largest]
