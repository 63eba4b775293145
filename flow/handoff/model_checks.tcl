# on-chip variation inside the top model's checks
# write_timing_model leaves out the derates, so each check at an input pin is moved by the slack
# that the derates cost from that pin, with the pin timed from an ideal edge of the clock that
# its check is related to. Sourced after the model is written, with $model set.
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel

# the clock of each input pin's checks, from the model itself
set pin ""
set related [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock_pin]} {
        dict set related $pin $clock_pin
    }
}

set_false_path -to [all_outputs]
set check_inputs {}
dict for {name clock_pin} $related {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input" || $name eq $clock_pin} {
        continue
    }
    set_input_delay 0.0 -clock [get_clocks $clock_pin] $port
    lappend check_inputs $port
}

proc check_slacks {ports} {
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

set derated [check_slacks $check_inputs]
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}
set nominal [check_slacks $check_inputs]

# a setup or recovery check grows by the late cost, a hold or removal check by the early one;
# a check with no timed path from its pin (a reset's hold, which the constraints leave out) stays
set pin ""
set side ""
set in_values 0
set moved 0
set kept {}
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
        set in_values [expr {![regexp {\)} $line]}]
        if {![dict exists $derated $pin $side] || ![dict exists $nominal $pin $side]} {
            lappend kept "$pin ($side)"
            lappend output $line
            continue
        }
        set shift [expr {[dict get $nominal $pin $side] - [dict get $derated $pin $side]}]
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
    }
    lappend output $line
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "model_checks: $moved check tables moved, unmoved: [expr {[llength $kept] ? [join [lsort -unique $kept] {, }] : {none}}]"
