module brechin_mqc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pix_valid,
    output wire        pix_ready,
    input  wire [47:0] pix_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [31:0] out_data,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [4:0]  scan_in,
    output wire [4:0]  scan_out
);

    wire         core_rst_n;
    wire         register_rst_n;
    wire [3:0]   partition_rst_n;

    wire [3:0]   win_valid;
    wire [3:0]   win_sor;
    wire [3:0]   win_eor;
    wire [15:0]  win_colors;
    wire [159:0] win_pixels;
    wire [15:0]  win_current;
    wire [3:0]   part_hold;

    wire [3:0]   win_hold;
    wire [3:0]   ck_avail;
    wire [3:0]   ck_valid;
    wire [3:0]   ck_last;
    wire [127:0] ck_data;
    wire [3:0]   ck_near_full;
    wire [3:0]   ck_grant;

    wire [3:0]   avail_q;
    wire [3:0]   valid_q;
    wire [3:0]   last_q;
    wire [127:0] data_q;

    wire [3:0]   chain_0;
    wire [3:0]   chain_1;
    wire [3:0]   chain_2;
    wire [3:0]   chain_3;

    wire         input_enable;
    wire         event_window;
    wire         event_bubble;
    wire         event_region_done;
    wire         event_pixel_error;
    wire         event_header_error;
    wire         clearing;
    wire         front_idle;
    wire         region_active;
    wire         merger_idle;
    wire         bytes_event;
    wire [3:0]   bytes_mask;
    wire [4:0]   bytes_count;

    wire         bus_write;
    wire [9:0]   bus_addr;
    wire [31:0]  bus_wdata;
    wire [31:0]  bus_rdata;

    // resets
    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    reset_sync u_register_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (register_rst_n)
    );

    // input stage, line buffer, window former and flow control
    mqc_front u_front (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .pix_valid          (pix_valid),
        .pix_ready          (pix_ready),
        .pix_data           (pix_data),
        .input_enable       (input_enable),
        .part_hold          (part_hold),
        .win_valid          (win_valid),
        .win_sor            (win_sor),
        .win_eor            (win_eor),
        .win_colors         (win_colors),
        .win_pixels         (win_pixels),
        .win_current        (win_current),
        .event_window       (event_window),
        .event_bubble       (event_bubble),
        .event_region_done  (event_region_done),
        .event_pixel_error  (event_pixel_error),
        .event_header_error (event_header_error),
        .clearing           (clearing),
        .idle               (front_idle),
        .region_active      (region_active)
    );

    // partition boundary registers and reset, one group beside each partition's corridor
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_boundary
            reg         win_hold_q;
            reg         ck_near_full_q;
            reg         ck_avail_q;
            reg         ck_valid_q;
            reg         ck_last_q;
            reg  [31:0] ck_data_q;
            wire        data_clk;

            reset_sync u_reset (
                .clk        (clk),
                .rst_n      (rst_n),
                .test_mode  (test_mode),
                .rst_n_sync (partition_rst_n[p])
            );

            // flow control flags read as set until the partition has left reset
            always @(posedge clk or negedge partition_rst_n[p]) begin
                if (!partition_rst_n[p]) begin
                    win_hold_q <= 1'b1;
                    ck_near_full_q <= 1'b1;
                    ck_avail_q <= 1'b0;
                    ck_valid_q <= 1'b0;
                    ck_last_q <= 1'b0;
                end else begin
                    win_hold_q <= win_hold[p];
                    ck_near_full_q <= ck_near_full[p];
                    ck_avail_q <= ck_avail[p];
                    ck_valid_q <= ck_valid[p];
                    ck_last_q <= ck_last[p];
                end
            end

            clock_gate u_data_gate (
                .clk         (clk),
                .enable      (ck_valid[p]),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk) begin
                ck_data_q <= ck_data[32 * p + 31 -: 32];
            end

            assign part_hold[p] = win_hold_q | ck_near_full_q;
            assign avail_q[p] = ck_avail_q;
            assign valid_q[p] = ck_valid_q;
            assign last_q[p] = ck_last_q;
            assign data_q[32 * p + 31 -: 32] = ck_data_q;
        end
    endgenerate

    // Scan chains enter partition 0 gated by scan enable, as they leave partition 3. The top's
    // own segment is stitched in ahead of this gate after placement, so partition 0's scan
    // inputs stay constant in functional mode whatever that segment holds.
    wire [3:0] chain_head = {4{scan_en}} & scan_in[3:0];

    // partitions, scan chains in order 0 to 3
    mqc_partition u_partition_0 (
        .clk          (clk),
        .rst_n        (partition_rst_n[0]),
        .part_id      (2'd0),
        .win_valid    (win_valid[0]),
        .win_sor      (win_sor[0]),
        .win_eor      (win_eor[0]),
        .win_colors   (win_colors[3:0]),
        .win_pixels   (win_pixels[39:0]),
        .win_current  (win_current[3:0]),
        .win_hold     (win_hold[0]),
        .ck_avail     (ck_avail[0]),
        .ck_grant     (ck_grant[0]),
        .ck_valid     (ck_valid[0]),
        .ck_last      (ck_last[0]),
        .ck_data      (ck_data[31:0]),
        .ck_near_full (ck_near_full[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (chain_head),
        .scan_out     (chain_0)
    );

    mqc_partition u_partition_1 (
        .clk          (clk),
        .rst_n        (partition_rst_n[1]),
        .part_id      (2'd1),
        .win_valid    (win_valid[1]),
        .win_sor      (win_sor[1]),
        .win_eor      (win_eor[1]),
        .win_colors   (win_colors[7:4]),
        .win_pixels   (win_pixels[79:40]),
        .win_current  (win_current[7:4]),
        .win_hold     (win_hold[1]),
        .ck_avail     (ck_avail[1]),
        .ck_grant     (ck_grant[1]),
        .ck_valid     (ck_valid[1]),
        .ck_last      (ck_last[1]),
        .ck_data      (ck_data[63:32]),
        .ck_near_full (ck_near_full[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (chain_0),
        .scan_out     (chain_1)
    );

    mqc_partition u_partition_2 (
        .clk          (clk),
        .rst_n        (partition_rst_n[2]),
        .part_id      (2'd2),
        .win_valid    (win_valid[2]),
        .win_sor      (win_sor[2]),
        .win_eor      (win_eor[2]),
        .win_colors   (win_colors[11:8]),
        .win_pixels   (win_pixels[119:80]),
        .win_current  (win_current[11:8]),
        .win_hold     (win_hold[2]),
        .ck_avail     (ck_avail[2]),
        .ck_grant     (ck_grant[2]),
        .ck_valid     (ck_valid[2]),
        .ck_last      (ck_last[2]),
        .ck_data      (ck_data[95:64]),
        .ck_near_full (ck_near_full[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (chain_1),
        .scan_out     (chain_2)
    );

    mqc_partition u_partition_3 (
        .clk          (clk),
        .rst_n        (partition_rst_n[3]),
        .part_id      (2'd3),
        .win_valid    (win_valid[3]),
        .win_sor      (win_sor[3]),
        .win_eor      (win_eor[3]),
        .win_colors   (win_colors[15:12]),
        .win_pixels   (win_pixels[159:120]),
        .win_current  (win_current[15:12]),
        .win_hold     (win_hold[3]),
        .ck_avail     (ck_avail[3]),
        .ck_grant     (ck_grant[3]),
        .ck_valid     (ck_valid[3]),
        .ck_last      (ck_last[3]),
        .ck_data      (ck_data[127:96]),
        .ck_near_full (ck_near_full[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (chain_2),
        .scan_out     (chain_3)
    );

    // Scan outputs are forced low in functional mode. Chain 4 is a feed-through until the
    // reg_clk segment is inserted.
    assign scan_out[3:0] = {4{scan_en}} & chain_3;
    assign scan_out[4] = scan_en & scan_in[4];

    // chunk merger, output FIFO and output stage
    mqc_merger u_merger (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .ck_avail    (avail_q),
        .ck_valid    (valid_q),
        .ck_last     (last_q),
        .ck_data     (data_q),
        .ck_grant    (ck_grant),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .bytes_event (bytes_event),
        .bytes_mask  (bytes_mask),
        .bytes_count (bytes_count),
        .idle        (merger_idle)
    );

    // registers and register port
    mqc_register_block u_register_block (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .bus_write          (bus_write),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_rdata          (bus_rdata),
        .event_window       (event_window),
        .event_bubble       (event_bubble),
        .event_region_done  (event_region_done),
        .event_pixel_error  (event_pixel_error),
        .event_header_error (event_header_error),
        .bytes_event        (bytes_event),
        .bytes_mask         (bytes_mask),
        .bytes_count        (bytes_count),
        .clearing           (clearing),
        .front_idle         (front_idle),
        .merger_idle        (merger_idle),
        .region_active      (region_active),
        .input_enable       (input_enable)
    );

    mqc_register_port u_register_port (
        .reg_clk   (reg_clk),
        .reg_rst_n (register_rst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .bus_write (bus_write),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_rdata (bus_rdata)
    );

endmodule
