# usage: openroad -exit scripts/cell_counts.tcl, with COUNT_LEVEL (the module), COUNT_INPUT (a
# synthesized netlist or a placed and routed database), COUNT_LEF (the level's hardened blocks,
# for a netlist) and COUNT_ROW (the CSV row to write)
# Counts the standard cells of one level by kind.
set views build/views
set kinds {logic flip_flops clock_gates lockup_latches ties flow_buffers clock_tree hold diodes fill}

proc list_file {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc kind_of {name master} {
    switch -glob -- $master {
        sg13g2_fill_* - sg13g2_decap_* { return fill }
        sg13g2_antennanp { return diodes }
        sg13g2_tiehi - sg13g2_tielo { return ties }
        sg13g2_sdf* - sg13g2_df* { return flip_flops }
        sg13g2_dllrq* { return lockup_latches }
        sg13g2_slgcp* - sg13g2_lgcp* { return clock_gates }
    }
    if {[regexp {^(clkbuf_|clkload|delaybuf_)} $name]} {
        return clock_tree
    }
    if {[regexp {^hold} $name]} {
        return hold
    }
    # Yosys names its own cells _N_, so a buffer or inverter with another name came from the flow
    if {[regexp {^sg13g2_(buf|inv)_} $master] && ![string match _* $name]} {
        return flow_buffers
    }
    return logic
}

proc count_block {} {
    global kinds
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set kind [kind_of [$inst getName] [$master getName]]
        incr count($kind)
        set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list [array get count] [array get area]]
}

set level $::env(COUNT_LEVEL)
set input $::env(COUNT_INPUT)
if {![file isfile $input]} {
    error "cell_counts: missing $input"
}
if {[file extension $input] eq ".odb"} {
    set stage final
    read_db $input
} else {
    set stage synthesized
    foreach lef [list_file $views/lef.list] {
        read_lef $lef
    }
    foreach lef [expr {[info exists ::env(COUNT_LEF)] ? $::env(COUNT_LEF) : ""}] {
        read_lef $lef
    }
    read_verilog $input
    link_design $level
}
lassign [count_block] counts areas

set placed 0
set placed_area 0.0
set line [list $level $stage]
foreach kind $kinds {
    lappend line [dict get $counts $kind]
    if {$kind ne "fill"} {
        incr placed [dict get $counts $kind]
        set placed_area [expr {$placed_area + [dict get $areas $kind]}]
    }
}
lappend line $placed [format %.0f $placed_area]
set channel [open $::env(COUNT_ROW) w]
puts $channel [join $line ,]
close $channel
puts [format "cell_counts: %s %s, %d cells without fill, %.0f um2" $level $stage $placed $placed_area]
