source flow/top/load.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set handoff [setting HANDOFF build/handoff]
set out $handoff/$level

read_db build/$level/final.odb
foreach lib [list_file $views/lib_slow.list] {
    read_liberty $lib
}
if {$level eq "brechin_mqc"} {
    read_liberty $partition_views/mqc_partition_slow.lib
}

# The constraints are written out resolved, because the project's own files source a helper
# of the sign-off installation for the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc flow/sdc/$level.$mode.sdc
write_sdc -no_timestamp $out/$level.$mode.sdc
puts "sdc: $level $mode written"
