set kinds {logic flip_flops clock_gates lockup_latches ties flow_buffers clock_tree hold diodes fill}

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

# The view lists name their files under the build folder that wrote them, so each file is
# looked up in the given views folder instead.
proc view_files {views list} {
    set path $views/$list
    if {![file isfile $path]} {
        error "missing $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set files {}
    foreach line $lines {
        set file $views/[file tail [file dirname $line]]/[file tail $line]
        if {![file isfile $file]} {
            error "missing $file, listed in $path"
        }
        lappend files $file
    }
    return $files
}

# placed area of an instance in um2
proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
