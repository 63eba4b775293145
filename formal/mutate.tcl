if {[llength $argv] != 4} {
    puts stderr "usage: mutate.tcl SOURCE OUTPUT PATTERN REPLACEMENT"
    exit 2
}
lassign $argv source output pattern replacement

set file [open $source r]
set text [read $file]
close $file

# the pattern is plain text and must occur exactly once
set count 0
set start 0
while {[set found [string first $pattern $text $start]] >= 0} {
    incr count
    set start [expr {$found + [string length $pattern]}]
}
if {$count != 1} {
    puts stderr "mutate: '$pattern' occurs $count times in $source, expected once"
    exit 1
}

set found [string first $pattern $text]
set last [expr {$found + [string length $pattern] - 1}]
set file [open $output w]
puts -nonewline $file [string replace $text $found $last $replacement]
close $file
puts "mutate: $output from $source"
