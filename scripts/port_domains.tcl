# usage: sta -exit scripts/port_domains.tcl, with PORT_DOMAINS_SDC (one mode's constraints),
# PORT_DOMAINS_EXTRA (optional, constraints read after them) and PORT_DOMAINS_OUT (the report);
# PORT_DOMAINS_NETLIST and PORT_DOMAINS_VIEW replace the final netlist and the partition's view
# Every timed path through a top port must start and end on the clock that the port's delay
# counts from. A port delay on the wrong clock turns its paths into crossings, which keep no
# hold check.

set netlist [expr {[info exists ::env(PORT_DOMAINS_NETLIST)] ? $::env(PORT_DOMAINS_NETLIST) : "build/brechin_mqc/final.v"}]
set partition_view [expr {[info exists ::env(PORT_DOMAINS_VIEW)] ? $::env(PORT_DOMAINS_VIEW) : "build/mqc_partition/views/mqc_partition_slow.lib"}]
foreach path [list $netlist $partition_view $::env(PORT_DOMAINS_SDC)] {
    if {![file isfile $path]} {
        puts stderr "port_domains: missing $path"
        exit 1
    }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $partition_view
read_verilog $netlist
link_design brechin_mqc
set ::clock_tree_built 1
read_sdc $::env(PORT_DOMAINS_SDC)
if {[info exists ::env(PORT_DOMAINS_EXTRA)] && $::env(PORT_DOMAINS_EXTRA) ne ""} {
    read_sdc $::env(PORT_DOMAINS_EXTRA)
}

# each port's timed paths, setup and hold, one a path end
set channel [open $::env(PORT_DOMAINS_OUT) w]
set ports_timed 0
set ports_untimed {}
set paths 0
set wrong 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    set clocked 0
    foreach {side check} {max setup min hold} {
        foreach path_end [find_timing_paths -$direction $port -path_delay $side -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set launch [get_property $path_end startpoint_clock]
            set capture [get_property $path_end endpoint_clock]
            if {$launch in {"" NULL} || $capture in {"" NULL}} {
                continue
            }
            incr clocked
            incr paths
            set launch [get_name $launch]
            set capture [get_name $capture]
            if {$launch ne $capture} {
                incr wrong
                set line [format "FAIL  %s: %s path from %s (%s) to %s (%s)" $name $check \
                    [get_full_name [get_property $path_end startpoint]] $launch \
                    [get_full_name [get_property $path_end endpoint]] $capture]
                puts $line
                puts $channel $line
            }
        }
    }
    if {$clocked} {
        incr ports_timed
    } else {
        lappend ports_untimed $name
    }
}

set line "port_domains: [file tail $::env(PORT_DOMAINS_SDC)], $ports_timed ports with clocked paths, $paths path ends, $wrong on another clock"
puts $line
puts $channel $line
set line "port_domains: no clocked path through [join $ports_untimed {, }]"
puts $line
puts $channel $line
close $channel
if {$wrong || $ports_timed == 0} {
    exit 1
}
