source flow/top/load.tcl

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff [setting HANDOFF build/handoff]
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set out $handoff/$level
set work $handoff/work/$level
file mkdir $out $work

# The partition's models are the ones that the top was built and signed off with.
if {$level eq "mqc_partition"} {
    file copy -force $partition_views/mqc_partition_$corner.lib $out/mqc_partition_$corner.lib
    puts "liberty: $level $corner copied from $partition_views"
    exit
}

read_db build/$level/final.odb

# One corner in the session, so that the model keeps that corner's own delays. The standard
# cells come from the flow platform's Liberty, the revision that sign-off reads.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
foreach lib [list_file $views/lib_$corner.list] {
    if {![string match *sg13g2_stdcell_* [file tail $lib]]} {
        read_liberty $lib
    }
}
if {$level eq "brechin_mqc"} {
    read_liberty $handoff/mqc_partition/mqc_partition_$corner.lib
}

# The model is written from the functional constraints less the driving cells, because
# write_timing_model counts the clock port's driver into every arc, less the case analysis, so
# that the scan arcs stay in the model for the shift mode, and less the port delays, which the
# checks below set again from an ideal clock edge.
set sdc $work/model_$corner.sdc
set input [open flow/sdc/$level.func.sdc]
set output [open $sdc w]
foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis|set_input_delay|set_output_delay)\M} $line]} {
        puts $output $line
    }
}
close $input
close $output
set ::clock_tree_built 1
read_sdc $sdc

# parasitics that sign-off extracted for this corner
set spef build/$level/signoff/parasitics/$corner_name.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# A driver whose net has no load (unused SRAM outputs) has no parasitics, so only a
# driver with a load counts as unannotated.
sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net -filter direction==input]] + \
            [llength [get_ports -quiet -of_objects $net -filter direction==output]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "liberty: [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 9]"
}
report_clock_latency

set model $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
source flow/handoff/model_checks.tcl
puts "liberty: $level $corner written from $spef"
