source flow/top/load.tcl

# The tree is built with the slow corner alone, the corner that it must meet. With the fast
# corner loaded too, the builder finds no layout for its dummy loads (CTS-0118).
read_db $build/place.odb
read_views_lib
read_top_sdc
set_top_rc
set_top_layers

set block [ord::get_db_block]

# The builder balances the partitions' clock pins against the top's flip-flops with the
# insertion delay of their timing view, so the view must hold it.
puts "cts: partition insertion delay [partition_insertion slow] ns at slow"

# The builder would put the SRAMs on the partitions' macro tree, so their clock pins leave the
# clock net while the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName]/$pin is not on the clk port's net"
        }
        $iterm disconnect
        dict lappend memories $inst $iterm
    }
}

# Every net of the tree keeps the kit's fanout limit of 8.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_max_diameter 200 -distance_between_buffers 100 -repair_clock_nets

# Each SRAM's clock pins get a buffer of their own, ahead of its capture registers' gate.
source flow/sram_capture.tcl
clock_memories cts $memories 8

# placement of the tree's buffers
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_top_sdc
estimate_parasitics -placement
report_clock_balance cts slow
report_clock_skew
report_stage cts
write_db $build/cts.odb
