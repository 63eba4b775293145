# usage: openroad -exit scripts/hold_cells.tcl, with HOLD_LEVEL (mqc_partition or brechin_mqc),
# HOLD_BUILD (the build folder of the run) and HOLD_OUT (the table to write)
# Sorts a level's hold cells by the class of path that they delay, and its flow buffers by the
# repair that inserted them, from the final layout.
source [file join [file dirname [info script]] cell_kinds.tcl]

set level $::env(HOLD_LEVEL)
set build $::env(HOLD_BUILD)
set database $build/$level/final.odb
set sdc flow/sdc/$level.func.sdc
foreach path [list $database $sdc] {
    if {![file isfile $path]} {
        puts stderr "hold_cells: missing $path"
        exit 1
    }
}

# slow and fast views, the partition's own at the top
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [view_files $build/views lib_$corner.list] {
        read_liberty -corner $corner $lib
    }
    if {$level eq "brechin_mqc"} {
        set view $build/mqc_partition/views/mqc_partition_$corner.lib
        if {![file isfile $view]} {
            puts stderr "hold_cells: missing $view"
            exit 1
        }
        read_liberty -corner $corner $view
    }
}
read_db $database

# Scan enable, test mode and the partitions' scan outputs are left free, as in the flow's hold
# repair, so that the shift paths stay visible.
set ::clock_tree_built 1
set ::top_flow_scan_nets_free 1
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set memory_master RM_IHPSG13_2P_512x32_c2_bm_bist

# class of one end of a path: sram, scan, port, register or none (a pin with no check)
# A lockup latch only passes the chain on, so its input counts as a scan input.
proc endpoint_class {pin} {
    global memory_master
    if {[get_property $pin is_port]} {
        return port
    }
    set pin_name [get_property $pin lib_pin_name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob -- $master {
        RM_IHPSG13_* {
            return [expr {$master eq $memory_master ? "sram" : "none"}]
        }
        mqc_partition {
            return [expr {[string match scan_in* $pin_name] ? "scan" : "port"}]
        }
        sg13g2_sdf* {
            return [dict get {SCD scan SCE port D register RESET_B register SET_B register} $pin_name]
        }
        sg13g2_df* - sg13g2_slgcp* - sg13g2_lgcp* {
            return register
        }
        sg13g2_dllrq* {
            return scan
        }
    }
    return none
}

proc startpoint_class {pin} {
    if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] ref_name] eq "mqc_partition"} {
        return port
    }
    return register
}

# A hold cell's class is the first of these that its fan-out reaches: an SRAM input, a scan
# input, a port. Otherwise it must run between registers.
set hold_classes {sram {SRAM inputs} scan {scan shift} port ports register {flip-flop to flip-flop}}
dict for {class label} $hold_classes {
    dict set hold_count $class 0
    dict set hold_area $class 0.0
}
set block [ord::get_db_block]
set unsorted {}
foreach inst [$block getInsts] {
    if {[kind_of [$inst getName] [[$inst getMaster] getName]] ne "hold"} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set ends {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        lappend ends [endpoint_class $pin]
    }
    set starts {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        lappend starts [startpoint_class $pin]
    }
    if {"sram" in $ends} {
        set class sram
    } elseif {"scan" in $ends} {
        set class scan
    } elseif {"port" in $ends || "port" in $starts} {
        set class port
    } elseif {"register" in $ends && [lsort -unique $starts] eq "register"} {
        set class register
    } else {
        lappend unsorted "[$inst getName] (ends [lsort -unique $ends], starts [lsort -unique $starts])"
        continue
    }
    dict incr hold_count $class
    dict set hold_area $class [expr {[dict get $hold_area $class] + [cell_area $inst]}]
}

# Flow buffers by the command that named them: OpenROAD's prefixes, then the flow's own cells.
# Timing-driven global placement rebuffers its nets with the place prefix.
set repairs {
    {buffer_ports input} {^input[0-9]+$}
    {buffer_ports output} {^output[0-9]+$}
    {repair_design fanout} {^fanout[0-9]+$}
    {repair_design wire} {^wire[0-9]+$}
    {repair_design load_slew} {^load_slew[0-9]+$}
    {repair_design max_cap} {^max_cap[0-9]+$}
    {repair_design max_length} {^max_length[0-9]+$}
    {repair_design gain} {^gain[0-9]+$}
    {global_placement place} {^place[0-9]+$}
    {repair_timing rebuffer} {^rebuffer[0-9]+$}
    {repair_timing split} {^split[0-9]+$}
    {repair_timing clone} {^clone[0-9]+$}
    {place_global.tcl scan ports} {^scan_(in|out)_buffer_[0-9]+$}
    {antenna_diodes.tcl antenna} {^antenna_memory_}
    {eco.tcl SRAM pins} {^sram_(output|slew)_buffer_[0-9]+$}
}
foreach {repair pattern} $repairs {
    dict set buffer_count $repair 0
    dict set buffer_area $repair 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[kind_of $name [[$inst getMaster] getName]] ne "flow_buffers"} {
        continue
    }
    set found ""
    foreach {repair pattern} $repairs {
        if {[regexp $pattern $name]} {
            set found $repair
            break
        }
    }
    if {$found eq ""} {
        lappend unsorted "$name (flow buffer of no known repair)"
        continue
    }
    dict incr buffer_count $found
    dict set buffer_area $found [expr {[dict get $buffer_area $found] + [cell_area $inst]}]
}

if {[llength $unsorted]} {
    puts stderr "hold_cells: $level has [llength $unsorted] cells in no class:"
    foreach line [lrange $unsorted 0 19] {
        puts stderr "  $line"
    }
    exit 1
}

# table
proc row {label count area} {
    return [format "%-34s %8d %10.0f" $label $count $area]
}
set lines [list "hold_cells: $level" [format "%-34s %8s %10s" "hold cells by path" cells um2]]
set total 0
set total_area 0.0
dict for {class label} $hold_classes {
    lappend lines [row $label [dict get $hold_count $class] [dict get $hold_area $class]]
    incr total [dict get $hold_count $class]
    set total_area [expr {$total_area + [dict get $hold_area $class]}]
}
lappend lines [row total $total $total_area] "" [format "%-34s %8s %10s" "flow buffers by repair" cells um2]
set total 0
set total_area 0.0
foreach {repair pattern} $repairs {
    if {[dict get $buffer_count $repair] == 0} {
        continue
    }
    lappend lines [row $repair [dict get $buffer_count $repair] [dict get $buffer_area $repair]]
    incr total [dict get $buffer_count $repair]
    set total_area [expr {$total_area + [dict get $buffer_area $repair]}]
}
lappend lines [row total $total $total_area]

set channel [open $::env(HOLD_OUT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
