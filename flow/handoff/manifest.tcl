#!/usr/bin/env tclsh
# usage: tclsh flow/handoff/manifest.tcl HANDOFF_DIR LEVEL...

set handoff [lindex $argv 0]
set levels [lrange $argv 1 end]
if {![llength $levels]} {
    puts stderr "usage: manifest.tcl HANDOFF_DIR LEVEL..."
    exit 2
}

set commit [exec git rev-parse HEAD]
set uncommitted [expr {[string length [exec git status --porcelain]] ? "yes" : "no"}]

# sign-off's verdict, and whether it judged the database that the views came from
proc signoff_state {level} {
    set report build/$level/signoff/report.json
    if {![file isfile $report]} {
        return "no report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {"verdict":\s*"([^"]+)"} $text -> verdict]} {
        error "manifest: no verdict in $report"
    }
    foreach file [list build/$level/final.odb build/$level/final.gds] {
        set pattern [format {"%s":\s*"([0-9a-f]+)"} $file]
        if {![regexp $pattern $text -> judged] || $judged ne [lindex [exec sha256sum $file] 0]} {
            return "$verdict on an older [file tail $file]"
        }
    }
    return $verdict
}

set rows {}
foreach level $levels {
    set state [signoff_state $level]
    set files [lsort [glob -nocomplain -directory $handoff/$level -type f *]]
    if {![llength $files]} {
        puts stderr "manifest: no views in $handoff/$level"
        exit 1
    }
    foreach path $files {
        set name [file tail $path]
        switch -regexp -matchvar match -- $name {
            {^.*\.gds$} {set view gds; set where -}
            {^.*\.lef$} {set view lef; set where -}
            {^.*_(slow|typ|fast)\.lib$} {set view liberty; set where [lindex $match 1]}
            {^.*\.v$} {set view netlist; set where -}
            {^.*_([a-z0-9]+_[0-9p]+V_m?[0-9]+C)\.spef$} {set view spef; set where [lindex $match 1]}
            {^.*\.(func|shift)\.sdc$} {set view sdc; set where [lindex $match 1]}
            default {
                puts stderr "manifest: no view for $path"
                exit 1
            }
        }
        set rank [lsearch $levels $level],[lsearch {gds lef liberty netlist spef sdc} $view],[lsearch {- slow typ fast func shift} [lindex [split $where _] 0]]
        lappend rows [list $rank $path $level $view $where [lindex [exec sha256sum $path] 0] $commit $uncommitted $state]
    }
}

set channel [open $handoff/manifest.csv.new w]
puts $channel "file,level,view,corner_or_mode,sha256,commit,uncommitted_changes,signoff"
foreach row [lsort -index 0 -dictionary $rows] {
    puts $channel [join [lrange $row 1 end] ,]
}
close $channel
file rename -force $handoff/manifest.csv.new $handoff/manifest.csv
puts "manifest: [llength $rows] files at $commit, uncommitted changes: $uncommitted"
