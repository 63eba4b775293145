proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc list_file {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

set build [setting TOP_BUILD build/brechin_mqc]
set views [setting VIEWS build/views]
set partition_views [setting PARTITION_VIEWS build/mqc_partition/views]
set netlist [setting TOP_NETLIST $build/synth.v]
set_thread_count [setting THREADS 4]

proc read_views_lef {} {
    foreach lef [list_file $::views/lef.list] {
        read_lef $lef
    }
    read_lef $::partition_views/mqc_partition.lef
}

proc read_views_lib {} {
    foreach lib [list_file $::views/lib_slow.list] {
        read_liberty $lib
    }
    read_liberty $::partition_views/mqc_partition_slow.lib
}

# slow for setup and fast for hold, the partition's views in both
proc read_views_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [list_file $::views/lib_$corner.list] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::partition_views/mqc_partition_$corner.lib
    }
}

# extent of an instance in microns along x or y
proc span {inst axis} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
    return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Wire estimates take the platform's layer values, which agree with extraction to about 0.1 ns on
# the worst path. The technology LEF's Metal3 values read half the wire capacitance, and a layout
# that met timing on them missed by 1.7 ns once extracted.
proc set_top_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Signals route up to TopMetal1. Metal2 and Metal3 are held back for the cell pins in the
# global-route adjustments, which the channel budgets use too. The spine is sparse, and the
# partition ports climb out of their corridors on every Metal2 and Metal4 track, so Metal2
# keeps more than in a dense block (0.65 left the corridors overflowed at global route).
set signal_layers Metal2-TopMetal1
set layer_adjustment {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

proc set_top_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    foreach {layer value} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $value
    }
}

# The flow keeps the partitions' scan_out pins out of case analysis, so that repair sees the
# scan nets between partitions in func mode as well.
proc read_top_sdc {} {
    set ::top_flow_scan_nets_free 1
    read_sdc flow/sdc/brechin_mqc.func.sdc
}

# the partition's clock insertion delay, min and max, from its timing view at one corner
proc partition_insertion {corner} {
    set channel [open $::partition_views/mqc_partition_$corner.lib]
    set text [read $channel]
    close $channel
    set values {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
        if {![regexp $pattern $text -> value]} {
            error "the $corner view of the partition has no ${side}_clock_tree_path"
        }
        lappend values $value
    }
    return $values
}

# Clock arrival on clk at the top's own flip-flops (mean, least and most) against each
# partition's clock pin plus the midpoint of its insertion delay, and at the SRAMs' clock pins.
proc report_clock_balance {stage corner} {
    set registers {}
    set partitions {}
    set srams {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {[string match sg13g2_sdf* $cell]} {
            lappend registers $arrival
        } elseif {$cell eq "mqc_partition"} {
            lassign [partition_insertion $corner] low high
            lappend partitions [format "%s %.3f" [get_full_name $pin] [expr {$arrival + ($low + $high) / 2.0}]]
        } elseif {[string match RM_IHPSG13_* $cell]} {
            lappend srams [format "%s %.3f" [get_full_name $pin] $arrival]
        }
    }
    set registers [lsort -real $registers]
    puts [format "%s: %s clk at %d flip-flops mean %.3f ns, from %.3f to %.3f" $stage $corner [llength $registers] \
        [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [lindex $registers 0] [lindex $registers end]]
    puts "$stage: $corner partition flip-flops at pin plus insertion [join $partitions {, }]"
    puts "$stage: $corner SRAM clock pins [join $srams {, }]"
}

# one line of slack for the stage's log, at every corner loaded
proc report_stage {stage} {
    foreach corner [sta::scenes] {
        puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# shared tie cells, derived in the specification's floorplan section
set tie_fanout 8
set tie_um_per_ff 9.2
set tie_block_distance 100.0
