#!/usr/bin/env tclsh
# usage: tclsh scripts/flat_timing.tcl [-extract | -estimate] [-clocks ideal|propagated] [-out DIR]
#            [-top_netlist FILE] [-partition_netlist FILE]
#            [-top_db FILE] [-partition_db FILE] [-top_spef FILE] [-partition_spef FILE]
#            [-top_spef_slow FILE] [-top_spef_fast FILE] [-partition_spef_slow FILE] [-partition_spef_fast FILE]
#            [-models DIR]
#
# With -models, the partitions are timed through their timing models in DIR
# (mqc_partition_slow.lib and mqc_partition_fast.lib), as the top's sign-off times them, and no
# partition netlist or parasitics are read: the boundary figures then compare with flat timing's.
# The same file runs each openroad and sta session below, with its role in FLAT_ROLE.

set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}

# extraction from a routed database, or placement estimates from a placed one
if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) in {extract estimate}} {
    read_db $::env(FLAT_DB)
    foreach lib $::env(FLAT_LIBERTY) {
        read_liberty $lib
    }
    if {$::env(FLAT_ROLE) eq "extract"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLAT_RULES)
        write_spef $::env(FLAT_SPEF)
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
        write_verilog $::env(FLAT_NETLIST)
    }
    puts "flat_timing: wrote $::env(FLAT_SPEF)"
    exit 0
}

# one mode at one corner, on both levels' netlists linked flat
if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) eq "time"} {
    foreach lib $::env(FLAT_LIBERTY) {
        read_liberty $lib
    }
    set flat [expr {$::env(FLAT_PARTITION_NETLIST) ne ""}]
    read_verilog $::env(FLAT_TOP_NETLIST)
    if {$flat} {
        read_verilog $::env(FLAT_PARTITION_NETLIST)
    }
    if {![link_design -no_black_boxes brechin_mqc]} {
        fail "brechin_mqc does not link"
    }
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "mqc_partition"} {
            fail "$instance is not an instance of mqc_partition"
        }
        if {$flat && ![llength [get_cells -quiet $instance/*]]} {
            fail "$instance is empty"
        }
        if {!$flat && [llength [get_cells -quiet $instance/*]]} {
            fail "$instance is not a timing model"
        }
    }
    puts "flat_timing: linked"

    read_spef $::env(FLAT_TOP_SPEF)
    if {$flat} {
        foreach instance $partitions {
            read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
        }
    }
    puts "flat_timing: annotated"

    # A driver whose net reaches no load (unused SRAM outputs, unused register port bits) has
    # no parasitics in either SPEF, so only drivers with a load count as unannotated.
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set unannotated 0
    set unloaded 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        set loads 0
        if {[llength $net]} {
            set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
        }
        if {$loads} {
            incr unannotated
            if {$unannotated <= 20} {
                puts "flat_timing: unannotated driver $name"
            }
        } else {
            incr unloaded
        }
    }
    puts "flat_timing: result unannotated $unannotated"
    puts "flat_timing: result unloaded_drivers $unloaded"

    if {$::env(FLAT_CLOCKS) eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLAT_SDC)

    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints
    }
    puts $text
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
    puts "flat_timing: result unconstrained $unconstrained"

    # worst slack over every path group, then over the paths through any partition pin
    set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
    foreach {item side through} [list setup max {} hold min {} setup_across max $boundary hold_across min $boundary] {
        set options [list -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $through]} {
            lappend options -through $through
        }
        set worst ""
        foreach path_end [find_timing_paths {*}$options] {
            set slack [get_property $path_end slack]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set worst_path [list [get_full_name [get_property $path_end startpoint]] \
                                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
        if {$worst eq ""} {
            puts "flat_timing: unparsed no $item path"
        } else {
            puts "flat_timing: result $item [format %.3f $worst]"
            puts "flat_timing: path $item [join $worst_path { }]"
        }
    }

    set report $::env(FLAT_REPORT)
    report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $report
    report_checks -path_delay max -through $boundary -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -through $boundary -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $report
    puts "flat_timing: done"
    exit 0
}

# arguments
set out build/flat_timing
set source given
set clocks ""
set top_netlist build/brechin_mqc/final.v
set partition_netlist build/mqc_partition/final.v
set top_db build/brechin_mqc/final.odb
set partition_db build/mqc_partition/final.odb
set models ""
array set spef {}
set arguments $argv
while {[llength $arguments]} {
    set arguments [lassign $arguments option]
    switch -- $option {
        -extract {set source extract}
        -estimate {set source estimate}
        -out - -clocks - -top_netlist - -partition_netlist - -top_db - -partition_db - -models {
            set arguments [lassign $arguments value]
            set [string range $option 1 end] $value
        }
        -top_spef - -partition_spef {
            set arguments [lassign $arguments value]
            set level [lindex [split [string range $option 1 end] _] 0]
            set spef($level,slow) $value
            set spef($level,fast) $value
        }
        -top_spef_slow - -top_spef_fast - -partition_spef_slow - -partition_spef_fast {
            set arguments [lassign $arguments value]
            lassign [split [string range $option 1 end] _] level - corner
            set spef($level,$corner) $value
        }
        default {fail "unknown option $option"}
    }
}
file mkdir $out

# Kit views, read in place. The standard cells come from the flow platform's Liberty, the
# revision that sign-off reads, so that both timers see the same cells.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set liberty(slow) [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
if {$models ne ""} {
    if {$source ne "given"} {
        fail "-models reads the top's parasitics as given"
    }
    foreach corner {slow fast} {
        lappend liberty($corner) $models/mqc_partition_$corner.lib
    }
    set partition_netlist ""
    foreach corner {slow fast} {
        set spef(partition,$corner) ""
    }
}
set rules $env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set sdc(func) flow/sdc/brechin_mqc.func.sdc
set sdc(shift) flow/sdc/brechin_mqc.shift.sdc

set script [file normalize [info script]]
set missing {}
foreach path [concat $liberty(slow) $liberty(fast) $sdc(func) $sdc(shift)] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}

# Runs up to two sessions side by side, one thread each, and returns the failed ones. Each
# session has a time limit, so a hung tool is a failure and not a wait.
proc run_sessions {sessions} {
    set failed {}
    while {[llength $sessions]} {
        set running {}
        foreach session [lrange $sessions 0 1] {
            lassign $session name environment command log
            foreach {key value} $environment {
                set ::env($key) $value
            }
            set channel [open "| timeout 3600 $command > $log 2>@1" w]
            foreach {key value} $environment {
                unset ::env($key)
            }
            lappend running $name $channel
        }
        set sessions [lrange $sessions 2 end]
        foreach {name channel} $running {
            if {[catch {close $channel}]} {
                lappend failed $name
            }
        }
    }
    return $failed
}

# parasitics and netlists written from the databases
if {$source ne "given"} {
    set sessions {}
    foreach level {top partition} db [list $top_db $partition_db] {
        if {![file isfile $db]} {
            lappend missing $db
            continue
        }
        set spef($level,slow) $out/$level.spef
        set spef($level,fast) $out/$level.spef
        set environment [list FLAT_ROLE $source FLAT_DB $db FLAT_LIBERTY $liberty(slow) FLAT_RULES $rules \
                             FLAT_SPEF $out/$level.spef FLAT_NETLIST $out/$level.v]
        lappend sessions [list $source-$level $environment \
                              "openroad -no_init -no_splash -threads 1 -exit $script" $out/$source\_$level.log]
        file delete $out/$level.spef
    }
    if {$source eq "extract" && ![file isfile $rules]} {
        lappend missing $rules
    }
    if {[llength $missing]} {
        fail "missing [join $missing {, }]"
    }
    set failed [run_sessions $sessions]
    if {[llength $failed]} {
        fail "[join $failed {, }] failed, see $out"
    }
    if {$source eq "estimate"} {
        set top_netlist $out/top.v
        set partition_netlist $out/partition.v
    }
}

# The IHP rules hold one process corner, so both corners read the same nominal parasitics.
# Placement estimates have no clock tree, so their clocks stay ideal.
if {$clocks eq ""} {
    set clocks [expr {$source eq "estimate" ? "ideal" : "propagated"}]
} elseif {$clocks ni {ideal propagated}} {
    fail "-clocks is ideal or propagated"
}
foreach path [concat $top_netlist [expr {$models eq "" ? [list $partition_netlist] : {}}]] {
    if {![file isfile $path]} {
        lappend missing $path
    }
}
foreach level [expr {$models eq "" ? {top partition} : {top}}] {
    foreach corner {slow fast} {
        if {![info exists spef($level,$corner)]} {
            lappend missing "$level SPEF at $corner (-${level}_spef_$corner)"
        } elseif {![file isfile $spef($level,$corner)]} {
            lappend missing $spef($level,$corner)
        }
    }
}
if {[llength $missing]} {
    fail "missing [join $missing {, }]"
}

# timing, one session for each mode and corner
set sessions {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set environment [list FLAT_ROLE time FLAT_LIBERTY $liberty($corner) FLAT_SDC $sdc($mode) \
                             FLAT_TOP_NETLIST $top_netlist FLAT_PARTITION_NETLIST $partition_netlist \
                             FLAT_TOP_SPEF $spef(top,$corner) FLAT_PARTITION_SPEF $spef(partition,$corner) \
                             FLAT_CLOCKS $clocks FLAT_REPORT $out/$mode\_$corner.rpt]
        lappend sessions [list $mode-$corner $environment "sta -no_init -threads 1 -exit $script" $out/$mode\_$corner.log]
        file delete $out/$mode\_$corner.rpt
    }
}
set failed [run_sessions $sessions]

# results
set failures 0
puts [format "%-6s %-5s %9s %9s %9s %9s  %s" mode corner setup hold "setup x" "hold x" notes]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set log $out/$mode\_$corner.log
        set notes {}
        array unset result
        array unset worst_of
        if {"$mode-$corner" in $failed} {
            lappend notes "session failed"
        }
        set stage read
        set channel [open $log]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^flat_timing: (linked|annotated)$} $line -> marker]} {
                set stage $marker
            } elseif {[regexp {^flat_timing: result (\S+) (\S+)$} $line -> key value]} {
                set result($key) $value
            } elseif {[regexp {^flat_timing: path (\S+) (\S+) (\S+)$} $line -> key from to]} {
                set worst_of($key) "$from to $to"
            } elseif {[regexp {^flat_timing: (unparsed|unannotated driver) (.*)$} $line -> kind text]} {
                lappend notes "$kind $text"
            } elseif {[regexp {^(Warning|Error)} $line] && $stage ne "annotated"} {
                lappend notes "[expr {$stage eq "read" ? "netlist" : "parasitics"}]: $line"
            } elseif {[regexp {^Error} $line] || ([regexp {^flat_timing: } $line] && $line ne "flat_timing: done")} {
                lappend notes $line
            }
        }
        close $channel
        foreach key {unannotated unconstrained setup hold setup_across hold_across} {
            if {![info exists result($key)] || ![string is double -strict $result($key)]} {
                lappend notes "no $key result"
                set result($key) "-"
            }
        }
        if {[string is double -strict $result(unannotated)] && $result(unannotated) > 0} {
            lappend notes "$result(unannotated) unannotated nets"
        }
        if {[string is double -strict $result(unconstrained)] && $result(unconstrained) > 0} {
            lappend notes "$result(unconstrained) unconstrained endpoints"
        }
        foreach key {setup hold setup_across hold_across} {
            if {[string is double -strict $result($key)] && $result($key) < 0} {
                lappend notes "negative $key slack"
            }
        }
        puts [format "%-6s %-5s %9s %9s %9s %9s  %s" $mode $corner $result(setup) $result(hold) \
                  $result(setup_across) $result(hold_across) [expr {[llength $notes] ? "FAIL" : "PASS"}]]
        foreach key {setup hold} {
            if {[info exists worst_of($key)]} {
                puts "    worst $key: $worst_of($key)"
            }
        }
        foreach note [lrange $notes 0 19] {
            puts "    $note"
        }
        if {[llength $notes]} {
            incr failures
        }
    }
}
puts "clocks $clocks, parasitics [expr {$source eq "given" ? "as given" : "from $source"}], partitions [expr {$models eq "" ? "flat" : "as the timing models in $models"}], reports in $out"
if {$failures} {
    puts "flat_timing: FAIL"
    exit 1
}
puts "flat_timing: PASS"
