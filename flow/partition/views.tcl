set build build/mqc_partition
set views build/views
set handoff $build/views
source flow/partition/settings.tcl
set view $::env(VIEW)
file mkdir $handoff

read_db $build/final.odb

# The abstract blocks every layer that the partition uses, TopMetal1 included,
# and gets the symmetry that the top's mirrored row needs, which the writer
# leaves out.
if {$view eq "abstract"} {
    set lef $handoff/mqc_partition.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regsub {(\n\s*SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
        error "views: no SIZE line in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# One corner in the session, so the model keeps that corner's own delays. The standard cells
# come from the flow platform's Liberty, the revision that sign-off reads, because the kit's
# newer revision gives every pin a capacitance range and moves hold by up to 50 ps.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_corner.lib
set channel [open $views/lib_$view.list]
foreach lib [split [string trim [read $channel]] "\n"] {
    if {![string match *sg13g2_stdcell_* [file tail $lib]]} {
        read_liberty $lib
    }
}
close $channel

# The model is written from the functional constraints without the driving cell, which
# write_timing_model would count into every arc, and without the case analysis, so that the
# scan arcs stay in the model for the shift mode.
set channel [open flow/sdc/mqc_partition.func.sdc]
set constraints [read $channel]
close $channel
set view_sdc $handoff/mqc_partition_$view.sdc
set channel [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

# The model's checks are scalars, taken at one input slew. Data inputs are characterized at the
# slew that the model then sets as their limit, which the top's repair must meet.
set input_slew_limit 0.3
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
set_input_transition $input_slew_limit $data_inputs

# parasitics of the corner, with sign-off's spread of the nominal rules (capacitance 1.12 times
# at slow and 0.88 times at fast)
set rc_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor $rc_factor -gndc_factor $rc_factor
write_spef $handoff/mqc_partition_$view.spef
read_spef $handoff/mqc_partition_$view.spef

report_clock_latency -clock clk
set model $handoff/mqc_partition_$view.lib
write_timing_model -library_name mqc_partition_$view -cell_name mqc_partition $model

# the clock pin's slew from the top's tree at this corner, which the checks below allow for
set clock_pin_slew [dict get {slow 0.18 typ 0.12 fast 0.09} $view]
source flow/partition/model_derates.tcl

# slew limit of the data inputs, which write_timing_model does not write
set limited_names [lmap port $data_inputs {get_name $port}]
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set pin ""
set limited 0
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {$pin in $limited_names && [regexp {^\s*direction : input;} $line]} {
        lappend output "      max_transition : $input_slew_limit;"
        incr limited
    }
    set pin ""
}
if {$limited != [llength $limited_names]} {
    error "views: slew limit set on $limited of [llength $limited_names] inputs"
}
set channel [open $model w]
puts -nonewline $channel [join $output "\n"]
close $channel
