# usage: openroad -exit scripts/path_classes.tcl, with CLASS_LEVEL (mqc_partition or brechin_mqc),
# CLASS_BUILD (the build folder of the run), CLASS_SPEF (the slow corner's extracted parasitics),
# CLASS_LIBERTY (the slow views that sign-off reads), CLASS_SDC (the functional SDC to time
# against) and CLASS_OUT (the table to write)
# Times a level's final layout in func mode at the slow corner, every margin in, and sorts the
# setup endpoints below CLASS_SLACK (default 1.5 ns) by the class of path that ends there.

set level $::env(CLASS_LEVEL)
set build $::env(CLASS_BUILD)
set spef $::env(CLASS_SPEF)
set sdc $::env(CLASS_SDC)
set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 1.5}]
set database $build/$level/final.odb
foreach path [list $database $spef $sdc] {
    if {![file isfile $path]} {
        puts stderr "path_classes: missing $path"
        exit 1
    }
}

# Sign-off reads the flow platform's standard-cell views, which are slightly faster than the
# kit's copy that the flow builds with, so the same ones are read here.
foreach lib $::env(CLASS_LIBERTY) {
    if {![file isfile $lib]} {
        puts stderr "path_classes: missing $lib"
        exit 1
    }
    read_liberty $lib
}
if {$level eq "brechin_mqc"} {
    set view $build/mqc_partition/views/mqc_partition_slow.lib
    if {![file isfile $view]} {
        puts stderr "path_classes: missing $view"
        exit 1
    }
    read_liberty $view
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# the SPEF is read after the SDC, so that the port loads reach its reduced nets, with the SPEF's
# own hierarchy divider
set channel [open $spef]
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $channel
if {![info exists divider]} {
    puts stderr "path_classes: no divider in $spef"
    exit 1
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

sta::with_output_to_variable annotation {
    report_parasitic_annotation
}
puts $annotation

# class of a path from its two ends
proc path_class {level from to at_port} {
    if {$level eq "mqc_partition"} {
        if {$at_port} {
            return "partition boundary"
        }
        if {[string match u_packer.* $from] || [string match u_packer.* $to]} {
            return "chunk packer"
        }
        if {[string match *u_bank*u_macro* $from]} {
            return "engine SRAM read data"
        }
        if {[string match *u_bank*u_macro/* $to]} {
            return "engine SRAM inputs"
        }
        if {[regexp {u_engine\.(coder_|coded_|write_|port_b_state)} $to]
            && [regexp {u_engine\.(code_|select_|bank[01]_word|coder_|write_|past[12]_)} $from]} {
            return "engine state loop"
        }
        return "other engine paths"
    }
    if {[string match u_partition_* $from] || [string match u_partition_* $to]} {
        return "partition boundary"
    }
    if {[regexp {^(pix_valid|pix_data)} $from] || $to eq "pix_ready"} {
        return "pixel input port"
    }
    if {[regexp {^out_(valid|data)} $to] || $from eq "out_ready"} {
        return "coded output and out_ready"
    }
    if {[string match *u_line_buffer.u_sram.u_macro* $from]} {
        return "line-buffer SRAM read data"
    }
    if {[string match *u_sram.u_macro* $from]} {
        return "output FIFO SRAM read data"
    }
    if {[string match *u_line_buffer.u_sram.u_macro/* $to]} {
        return "line-buffer SRAM inputs"
    }
    if {[string match *u_sram.u_macro/* $to]} {
        return "output FIFO SRAM inputs"
    }
    if {[regexp {(u_register_block|u_register_port|^reg_)} $from]
        || [regexp {(u_register_block|u_register_port|^reg_)} $to]} {
        return "register block"
    }
    if {[regexp {(u_input_stage|u_pixel_fifo|u_serializer|^pix_ready)} $to]} {
        return "input stage"
    }
    if {[string match *u_window_former* $to]} {
        return "line buffer and window former"
    }
    if {[string match u_merger* $to]} {
        return "merger and output FIFO"
    }
    return "other top paths"
}

proc object_name {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# logic cells, buffers and Manhattan wire along one path
proc path_shape {path_end} {
    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set wire 0.0
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set bterm [$block findBTerm [get_full_name $pin]]
            set box [$bterm getBBox]
            set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set output [expr {[get_property $pin direction] eq "input"}]
        } else {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL"} {
                continue
            }
            set xy [lrange [$iterm getAvgXY] 1 2]
            set output [expr {[get_property $pin direction] eq "output"}]
            if {$output} {
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {_(buf|inv)_} $master]} {
                    incr buffers
                } elseif {![regexp {(sdfrbpq|RM_IHPSG13|mqc_partition)} $master]} {
                    incr cells
                }
            }
        }
        if {!$output && $previous ne {}} {
            set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous 0])
                                  + abs([lindex $xy 1] - [lindex $previous 1])}]
        }
        if {$output} {
            set previous $xy
        }
    }
    set microns [[$block getTech] getDbUnitsPerMicron]
    return [list $cells $buffers [expr {$wire / $microns}]]
}

set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $limit -sort_by_slack]
set period [get_property [get_clocks clk] period]

set classes {}
foreach path_end $path_ends {
    set from_pin [get_property $path_end startpoint]
    set from [object_name $from_pin]
    set to_pin [get_property $path_end endpoint]
    set to [object_name $to_pin]
    set at_port [expr {[get_property $from_pin is_port] || [get_property $to_pin is_port]}]
    if {!$at_port && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $to_pin] ref_name]]} {
        set to [get_full_name $to_pin]
    }
    set slack [get_property $path_end slack]
    set class [path_class $level $from $to $at_port]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create failing 0 endpoints 0 tns 0.0 worst $slack from $from to $to \
                                     shape [path_shape $path_end]]
        puts "path_classes: worst path of $class"
        sta::report_path_end $path_end
    }
    dict with classes $class {
        incr endpoints
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
}

set table [open $::env(CLASS_OUT) w]
puts $table "# $level, func, slow corner, clk period $period ns, setup endpoints below $limit ns"
puts $table [join {class endpoints failing worst_ns tns_ns logic_cells buffers wire_um from to} "\t"]
foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
        lassign $shape cells buffers wire
        puts $table [join [list $class $endpoints $failing [format %.3f $worst] [format %.3f $tns] $cells $buffers \
                               [format %.0f $wire] $from $to] "\t"]
    }
}
close $table
puts "path_classes: [llength $path_ends] endpoints below $limit ns in [dict size $classes] classes"
