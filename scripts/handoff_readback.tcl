#!/usr/bin/env tclsh
# usage: tclsh scripts/handoff_readback.tcl [-handoff DIR] [-out DIR] [-signoff DIR] [-netlist FILE]
#
# The same file runs the two openroad sessions below, with its role in READBACK_ROLE.

proc fail {message} {
    puts stderr "handoff_readback: $message"
    exit 1
}

# boundary groups of the top: name, input ports, output ports
set groups {
    pixel_input {pix_valid pix_data[*]} {pix_ready}
    coded_output {out_ready} {out_valid out_data[*]}
    register_port {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}
    resets {rst_n reg_rst_n} {}
    test {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    register_scan {scan_in[4]} {scan_out[4]}
}

# worst slack of the paths from a group's inputs or to its outputs, one line each
proc report_boundary {groups} {
    foreach {group inputs outputs} $groups {
        foreach {direction patterns} [list from $inputs to $outputs] {
            if {![llength $patterns]} {
                continue
            }
            set ports [get_ports $patterns]
            foreach {check side} {setup max hold min} {
                set worst ""
                foreach path_end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
                    set slack [get_property $path_end slack]
                    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                        set ends "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
                    }
                }
                if {$worst eq ""} {
                    puts "handoff_readback: result $group $direction $check none"
                } else {
                    puts "handoff_readback: result $group $direction $check [format %.3f $worst] $ends"
                }
            }
        }
    }
}

proc list_file {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc read_lists {lef_list lib_list} {
    foreach lef [list_file $lef_list] {
        read_lef $lef
    }
    # standard cells from the flow platform's Liberty, the revision that sign-off reads
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib [list_file $lib_list] {
        if {![string match *sg13g2_stdcell_* [file tail $lib]]} {
            read_liberty $lib
        }
    }
}

# the top's hand-off netlist, linked with the partition's hand-off views and annotated
if {[info exists ::env(READBACK_ROLE)] && $::env(READBACK_ROLE) eq "netlist"} {
    read_lists $::env(READBACK_LEF_LIST) $::env(READBACK_LIB_LIST)
    read_lef $::env(READBACK_PARTITION_LEF)
    read_liberty $::env(READBACK_PARTITION_LIB)
    read_verilog $::env(READBACK_NETLIST)
    link_design brechin_mqc
    set missing {}
    set instances 0
    foreach cell [get_cells *] {
        incr instances
        if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
            lappend missing [get_full_name $cell]
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] instances without a Liberty cell: [lrange $missing 0 9]"
    }
    set partitions [get_cells -quiet -filter ref_name==mqc_partition *]
    if {[llength $partitions] != 4} {
        fail "[llength $partitions] instances of mqc_partition, 4 expected"
    }
    puts "handoff_readback: linked $instances instances, [llength $partitions] of mqc_partition"

    set spef $::env(READBACK_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # A driver whose net has no load (unused SRAM outputs) has no parasitics, so only a
    # driver with a load counts as unannotated.
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated {}
    foreach line [split $text "\n"] {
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
        fail "[llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 9]"
    }
    puts "handoff_readback: every loaded net annotated"

    set ::clock_tree_built 1
    read_sdc $::env(READBACK_SDC)

    # clock arrival at the register that each port budget counts from, early and late
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin $::clock_arrival::chosen($key)
        puts [format "handoff_readback: reference %s %s %.3f %.3f" $clock $label \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    report_boundary $groups
    puts "handoff_readback: done"
    exit 0
}

# the top's abstract and slow timing model, instantiated in a wrapper
if {[info exists ::env(READBACK_ROLE)] && $::env(READBACK_ROLE) eq "model"} {
    read_lists $::env(READBACK_LEF_LIST) $::env(READBACK_LIB_LIST)
    read_lef $::env(READBACK_LEF)
    read_liberty $::env(READBACK_MODEL)

    # wrapper ports named as the abstract's pins, buses gathered
    set master [[ord::get_db] findMaster brechin_mqc]
    if {$master eq "NULL"} {
        fail "no brechin_mqc in $::env(READBACK_LEF)"
    }
    set unmatched {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {![llength [get_lib_pins -quiet */brechin_mqc/$name]]} {
            lappend unmatched $name
        }
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            if {![info exists width($base)] || $index + 1 > $width($base)} {
                set width($base) [expr {$index + 1}]
            }
            set port_direction($base) $direction
        } else {
            set port_direction($name) $direction
        }
    }
    if {[llength $unmatched]} {
        fail "[llength $unmatched] pins of the abstract are not in the timing model: [lrange $unmatched 0 9]"
    }
    set names [lsort [array names port_direction]]
    set wrapper $::env(READBACK_OUT)/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module brechin_mqc_wrapper ([join $names {, }]);"
    foreach name $names {
        set range [expr {[info exists width($name)] ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
        puts $channel "  $port_direction($name) $range$name;"
    }
    puts $channel "  brechin_mqc u_top ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design brechin_mqc_wrapper
    puts "handoff_readback: wrapper of [llength $names] ports linked"

    set ::clock_tree_built 1
    read_sdc $::env(READBACK_SDC)
    report_boundary $groups
    puts "handoff_readback: done"
    exit 0
}

# arguments
set handoff build/handoff
set out build/handoff_check/readback
set signoff build/brechin_mqc/signoff/timing/func/slow_1p08V_125C
set netlist ""
set arguments $argv
while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
        -handoff - -out - -signoff - -netlist {
            set arguments [lassign $arguments value]
            set [string range $option 1 end] $value
        }
        default {fail "unknown option $option"}
    }
}
if {$netlist eq ""} {
    set netlist $handoff/brechin_mqc/brechin_mqc.v
}
file mkdir $out

set views build/views
set files [dict create \
    lef_list $views/lef.list lib_list $views/lib_slow.list sdc $handoff/brechin_mqc/brechin_mqc.func.sdc \
    top_lef $handoff/brechin_mqc/brechin_mqc.lef model $handoff/brechin_mqc/brechin_mqc_slow.lib \
    netlist $netlist spef $handoff/brechin_mqc/brechin_mqc_slow_1p08V_125C.spef \
    partition_lef $handoff/mqc_partition/mqc_partition.lef partition_lib $handoff/mqc_partition/mqc_partition_slow.lib \
    signoff $signoff/sta.tsv model_sdc flow/sdc/brechin_mqc.func.sdc]

# Both sessions read the project's own constraints, as sign-off does, so that the budgets count
# from the same mean clock arrival. The hand-off SDC writes that reference as a register pin,
# which a timing model does not have.
set missing {}
dict for {key path} $files {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}

# both sessions side by side, two threads each, under a time limit
set script [file normalize [info script]]
set common [list READBACK_LEF_LIST [dict get $files lef_list] READBACK_LIB_LIST [dict get $files lib_list] \
                READBACK_SDC [dict get $files model_sdc] READBACK_OUT $out]
set sessions [list \
    netlist [list READBACK_NETLIST [dict get $files netlist] READBACK_SPEF [dict get $files spef] \
                  READBACK_PARTITION_LEF [dict get $files partition_lef] READBACK_PARTITION_LIB [dict get $files partition_lib]] \
    model [list READBACK_LEF [dict get $files top_lef] READBACK_MODEL [dict get $files model]]]
set running {}
foreach {role environment} $sessions {
    foreach {key value} [concat $common $environment READBACK_ROLE $role] {
        set ::env($key) $value
    }
    file delete $out/$role.log
    lappend running $role [open "| timeout 1800 openroad -no_init -no_splash -threads 2 -exit $script > $out/$role.log 2>@1" w]
}
set failed {}
foreach {role channel} $running {
    if {[catch {close $channel}]} {
        lappend failed $role
    }
}

# results of each session
foreach role {netlist model} {
    set channel [open $out/$role.log]
    set text [read $channel]
    close $channel
    if {$role in $failed || ![string match "*handoff_readback: done*" $text]} {
        set lines [lsearch -all -inline -regexp [split $text "\n"] {^(handoff_readback|Error|\[ERROR)}]
        fail "the $role session failed, see $out/$role.log: [join [lrange $lines end-2 end] { | }]"
    }
    foreach line [split $text "\n"] {
        if {[regexp {^handoff_readback: result (\S+) (\S+) (\S+) (\S+)} $line -> group direction check slack]} {
            set result($role,$group,$direction,$check) $slack
        } elseif {[regexp {^handoff_readback: reference (\S+) \S+ (\S+) (\S+)} $line -> clock early late]} {
            set reference($clock) [list $early $late]
        } elseif {[regexp {^handoff_readback: (linked|wrapper|every)} $line]} {
            puts $line
        }
    }
}

# sign-off's worst slack per endpoint, where the path starts at an input or ends at an output
set channel [open [dict get $files signoff]]
foreach line [split [read $channel] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - side type - slack endpoint startpoint
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {group inputs outputs} $groups {
        foreach {direction patterns name} [list from $inputs $startpoint to $outputs $endpoint] {
            foreach pattern $patterns {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $name] && ($direction eq "from" || [string match "output*" $type])} {
                    set key signoff,$group,$direction,$check
                    if {![info exists result($key)] || $slack < $result($key)} {
                        set result($key) [format %.3f $slack]
                    }
                }
            }
        }
    }
}
close $channel

# The model's arcs count from its clock pin, while each budget counts from the mean clock
# arrival at the top's registers. The model's slack is therefore moved by the arrival at the
# register that the budgets reference, late for setup and early for hold, as the timer takes it.
proc aligned {slack clock direction check} {
    global reference
    if {![string is double -strict $slack] || ![info exists reference($clock)]} {
        return -
    }
    lassign $reference($clock) early late
    set move [dict get [list from,setup [expr {-$late}] from,hold $early to,setup $late to,hold [expr {-$early}]] \
        $direction,$check]
    return [format %.3f [expr {$slack + $move}]]
}

set report [open $out/readback.txt w]
set header [format "%-14s %-4s %-5s %8s %8s %8s %8s %10s" group path check signoff netlist model aligned difference]
puts $header
puts $report $header
foreach {group inputs outputs} $groups {
    set clock [expr {$group in {register_port register_scan} ? "reg_clk" : "clk"}]
    foreach {direction patterns} [list from $inputs to $outputs] {
        if {![llength $patterns]} {
            continue
        }
        foreach check {setup hold} {
            set values {}
            foreach role {signoff netlist model} {
                if {[info exists result($role,$group,$direction,$check)]} {
                    lappend values $result($role,$group,$direction,$check)
                } else {
                    lappend values none
                }
            }
            # The reset paths have a maximum delay that ignores clock latency, which the model
            # has folded into its arcs, so they are not aligned.
            set moved -
            if {$group ne "resets"} {
                set moved [aligned [lindex $values 2] $clock $direction $check]
            }
            set difference -
            if {[string is double -strict $moved] && [string is double -strict [lindex $values 1]]} {
                set difference [format %.3f [expr {$moved - [lindex $values 1]}]]
            }
            set row [format "%-14s %-4s %-5s %8s %8s %8s %8s %10s" $group $direction $check {*}$values $moved $difference]
            puts $row
            puts $report $row
        }
    }
}
foreach clock [lsort [array names reference]] {
    set line [format "reference arrival of %s, early %.3f ns, late %.3f ns" $clock {*}$reference($clock)]
    puts $line
    puts $report $line
}
close $report
puts "handoff_readback: table in $out/readback.txt"
