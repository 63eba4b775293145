# usage: sta -exit scripts/port_clock.tcl, with PORT_CLOCK_CORNER (slow, typ or fast) and
# PORT_CLOCK_OUT (the report)
# Clock insertion delay and skew at the top's port registers on the final layout, with the
# parasitics that sign-off extracted: the flip-flops on the timed port paths of the functional
# mode, as the ECO selects them.

set corner $::env(PORT_CLOCK_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set signoff build/brechin_mqc/signoff
foreach path [list $signoff/layout/final.v $signoff/parasitics/$corner_name.spef \
                  build/mqc_partition/views/mqc_partition_$corner.lib] {
    if {![file isfile $path]} {
        puts stderr "port_clock: missing $path"
        exit 1
    }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty build/mqc_partition/views/mqc_partition_$corner.lib
read_verilog $signoff/layout/final.v
link_design brechin_mqc
read_spef $signoff/parasitics/$corner_name.spef
set ::clock_tree_built 1
read_sdc flow/sdc/brechin_mqc.func.sdc

set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|test_mode)$} [get_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_out* [get_name $port]]} {
        lappend data_outputs $port
    }
}
set names {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
}

set channel [open $::env(PORT_CLOCK_OUT) w]
foreach clock {clk reg_clk} {
    set arrivals {}
    foreach name [lsort -unique $names] {
        set cell [get_cells $name]
        if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
            continue
        }
        set clock_pin [get_pins $name/CLK]
        if {$clock ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
            continue
        }
        lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
        puts stderr "port_clock: no port registers on $clock"
        exit 1
    }
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set line [format "port_clock: %s %s, %d port registers, insertion mean %.3f ns (%.3f to %.3f), skew %.3f ns, %.3f before and %.3f after the mean" \
        $corner $clock [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}] \
        [expr {$mean - $earliest}] [expr {$latest - $mean}]]
    puts $line
    puts $channel $line
}
close $channel
