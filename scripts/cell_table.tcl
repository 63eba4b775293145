#!/usr/bin/env tclsh
# usage: tclsh scripts/cell_table.tcl DIR, where DIR holds the rows that cell_counts.tcl wrote
# Writes DIR/levels.csv with the block's rows (four partitions and the top) and prints the counts
# and areas by kind, one table a level.

source [file join [file dirname [info script]] cell_kinds.tcl]
set columns [concat $kinds placed placed_area_um2 [lmap kind $kinds {string cat $kind _um2}]]
set folder [lindex $argv 0]

# rows of each level and stage
set rows {}
foreach level {mqc_partition brechin_mqc} {
    foreach stage {synthesized final} {
        set path $folder/${level}_$stage.csv
        if {![file isfile $path]} {
            puts stderr "cell_table: missing $path"
            exit 1
        }
        set channel [open $path]
        set values [split [string trim [read $channel]] ,]
        close $channel
        if {[llength $values] != [llength $columns] + 2 || [lrange $values 0 1] ne [list $level $stage]} {
            puts stderr "cell_table: $path is not a row of $level $stage"
            exit 1
        }
        dict set rows $level $stage [lrange $values 2 end]
    }
}

# block totals
foreach stage {synthesized final} {
    set sums [lmap value [dict get $rows brechin_mqc $stage] {expr {0}}]
    foreach {level copies} {mqc_partition 4 brechin_mqc 1} {
        set sums [lmap sum $sums value [dict get $rows $level $stage] {expr {$sum + $copies * $value}}]
    }
    dict set rows block $stage $sums
}

set channel [open $folder/levels.csv w]
puts $channel [join [concat level stage $columns] ,]
dict for {level stages} $rows {
    dict for {stage values} $stages {
        puts $channel [join [concat $level $stage $values] ,]
    }
}
close $channel

# one table a level: kinds down, count and area of each stage across
set table {}
dict for {level stages} $rows {
    set synthesized [dict get $stages synthesized]
    set final [dict get $stages final]
    lappend table "" [list $level synthesized "" final ""] [list kind cells um2 cells um2]
    foreach kind [concat $kinds placed] {
        set count [lsearch -exact $columns $kind]
        set area [lsearch -exact $columns [expr {$kind eq "placed" ? "placed_area_um2" : "${kind}_um2"}]]
        lappend table [list [expr {$kind eq "placed" ? "placed (no fill)" : $kind}] \
            [lindex $synthesized $count] [lindex $synthesized $area] [lindex $final $count] [lindex $final $area]]
    }
}
set channel [open $folder/levels.txt w]
foreach line [lrange $table 1 end] {
    if {$line eq ""} {
        puts $channel ""
        continue
    }
    set text [format %-20s [lindex $line 0]]
    foreach value [lrange $line 1 end] {
        append text [format %12s $value]
    }
    puts $channel [string trimright $text]
}
close $channel
set channel [open $folder/levels.txt]
puts -nonewline [read $channel]
close $channel
