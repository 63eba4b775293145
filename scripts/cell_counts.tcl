# usage: openroad -exit scripts/cell_counts.tcl, with COUNT_LEVEL (the module), COUNT_INPUT (a
# synthesized netlist or a placed and routed database), COUNT_VIEWS (the kit's views of the run),
# COUNT_LEF (the level's hardened blocks, for a netlist) and COUNT_ROW (the CSV row to write)
# Counts the standard cells of one level by kind, with their placed area.
source [file join [file dirname [info script]] cell_kinds.tcl]

proc count_block {} {
    global kinds
    foreach kind $kinds {
        set count($kind) 0
        set area($kind) 0.0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set kind [kind_of [$inst getName] [$master getName]]
        incr count($kind)
        set area($kind) [expr {$area($kind) + [cell_area $inst]}]
    }
    return [list [array get count] [array get area]]
}

set level $::env(COUNT_LEVEL)
set input $::env(COUNT_INPUT)
if {![file isfile $input]} {
    puts stderr "cell_counts: missing $input"
    exit 1
}
if {[file extension $input] eq ".odb"} {
    set stage final
    read_db $input
} else {
    set stage synthesized
    foreach lef [view_files $::env(COUNT_VIEWS) lef.list] {
        read_lef $lef
    }
    foreach lef [expr {[info exists ::env(COUNT_LEF)] ? $::env(COUNT_LEF) : ""}] {
        if {![file isfile $lef]} {
            puts stderr "cell_counts: missing $lef"
            exit 1
        }
        read_lef $lef
    }
    read_verilog $input
    link_design $level
}
lassign [count_block] counts areas

# counts, then the placed total, then the area of each kind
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
foreach kind $kinds {
    lappend line [format %.0f [dict get $areas $kind]]
}
set channel [open $::env(COUNT_ROW) w]
puts $channel [join $line ,]
close $channel
puts [format "cell_counts: %s %s, %d cells without fill, %.0f um2" $level $stage $placed $placed_area]
