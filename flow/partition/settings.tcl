# floorplan
set memory_master RM_IHPSG13_2P_512x32_c2_bm_bist
set utilization 0.56
set aspect_ratio 2.0
set corridor_width 40.0
set side_keepout 4.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# power grid
set supply_pin_layer TopMetal1

# scan
set scan_chains 4

# shared tie cells, derived in the specification's floorplan section
set tie_fanout 8
set tie_um_per_ff 9.2
set tie_block_distance 100.0

# cells the repair and the tree must leave alone
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# clock tree, within Liberty's fanout limit of 8
set clock_buffers {sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_max_fanout 8
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200

# timing repair after the tree; the memory inputs lost 0.08 ns of hold
# slack from the routed estimate to the extracted layout, so their clock pins
# carry more hold uncertainty while hold is repaired
set setup_margin 0.1
set hold_margin 0.1
set memory_hold_uncertainty 0.15

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# detailed routing and fill
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
