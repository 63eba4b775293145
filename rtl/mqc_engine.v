module mqc_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  color,
    input  wire        win_valid,
    input  wire        win_sor,
    input  wire        win_eor,
    input  wire [3:0]  win_colors,
    input  wire [39:0] win_pixels,
    input  wire [3:0]  win_current,
    output reg  [1:0]  byte_count,
    output reg  [7:0]  byte_first,
    output reg  [7:0]  byte_second,
    output reg         stream_end,
    output reg         hold
);

    localparam [22:0] INITIAL_STATE = {16'h5601, 1'b0, 6'd0};
    localparam [3:0]  INITIAL_SHIFT = 4'd1;

    // region tracking
    reg        region_active;
    reg  [8:0] epoch;
    wire       color_used;
    wire       active_now;
    wire       pixel_valid;
    wire       pixel_start;
    wire       pixel_end;

    assign color_used = color < win_colors;
    assign active_now = win_sor ? color_used : region_active;
    assign pixel_valid = win_valid & active_now;
    assign pixel_start = pixel_valid & win_sor;
    assign pixel_end = pixel_valid & win_eor;

    // context formation
    wire [9:0] context_in;
    wire       symbol_in;

    genvar neighbour;
    generate
        for (neighbour = 0; neighbour < 10; neighbour = neighbour + 1) begin : g_context
            assign context_in[neighbour] = win_pixels[4 * neighbour + 3 -: 4] == color;
        end
    endgenerate

    assign symbol_in = win_current == color;

    // state clear after reset
    reg        clearing;
    reg  [7:0] clear_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_count <= 8'd0;
        end else if (clearing) begin
            clearing <= clear_count != 8'hff;
            clear_count <= clear_count + 8'd1;
        end
    end

    // re-initialization, slot k holds the pair of the region started k regions back
    reg  [11:0] reinit_pending;
    wire [7:0]  pair_distance;
    wire [1:0]  pending_select;
    wire        hit_new;
    wire [2:0]  hit_slot;
    wire        forced_in;
    wire [11:0] reinit_done;
    wire [11:0] pending_kept;
    wire [11:0] pending_next;
    wire [7:0]  pair0;
    wire [7:0]  pair1;
    wire [7:0]  pair2;

    assign pair0 = epoch[7:0];
    assign pair1 = epoch[7:0] - 8'd1;
    assign pair2 = epoch[7:0] - 8'd2;
    assign pair_distance = epoch[7:0] + 8'd1 - context_in[8:1];
    assign pending_select = {context_in[9], context_in[0]};
    assign hit_new = pixel_start & (pair_distance == 8'd0);
    assign hit_slot[0] = pixel_valid & (pair_distance == 8'd1) & reinit_pending[{2'd0, pending_select}];
    assign hit_slot[1] = pixel_valid & (pair_distance == 8'd2) & reinit_pending[{2'd1, pending_select}];
    assign hit_slot[2] = pixel_valid & (pair_distance == 8'd3) & reinit_pending[{2'd2, pending_select}];
    assign forced_in = hit_new | (|hit_slot);

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_pending
            assign pending_kept[4 * slot + 3 -: 4] = reinit_pending[4 * slot + 3 -: 4]
                                                   & ~reinit_done[4 * slot + 3 -: 4]
                                                   & ~({3'd0, hit_slot[slot]} << pending_select);
        end
    endgenerate

    // Bank 1's even address of the last region, and both of its addresses from two regions back,
    // are always re-initialized before the next region starts, because a region's first pixel
    // never writes bank 1 and region ends are at least four cycles apart. Their pending bits
    // (6, 10 and 11) are never set, so they are held at 0 and have no branch below.
    localparam [11:0] PENDING_USED = 12'b0011_1011_1111;

    assign pending_next = PENDING_USED & (pixel_start ? {pending_kept[7:0], 4'hf & ~({3'd0, hit_new} << pending_select)} : pending_kept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_active <= 1'b0;
            epoch <= 9'd0;
            reinit_pending <= 12'd0;
            hold <= 1'b1;
        end else begin
            if (win_valid & win_sor) begin
                region_active <= color_used;
            end
            if (pixel_start) begin
                epoch <= epoch + 9'd1;
            end
            reinit_pending <= pending_next;
            hold <= (clearing & (clear_count != 8'hff)) | (|pending_next[11:4]);
        end
    end

    // edge 1: context stage
    reg        context_valid;
    reg        context_start;
    reg        context_end;
    reg  [9:0] context_value;
    reg        context_symbol;
    reg        context_forced;
    wire       context_clk;

    clock_gate u_context_gate (
        .clk         (clk),
        .enable      (pixel_valid),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        context_value <= context_in;
        context_symbol <= symbol_in;
        context_forced <= forced_in;
    end

    // edge 2: read stage, port A of the bank chosen by context bit 9
    reg        read_valid;
    reg        read_start;
    reg        read_end;
    reg  [9:0] read_context;
    reg        read_symbol;
    reg        read_forced;
    reg  [8:0] read_epoch;
    wire       read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (context_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_context <= context_value;
        read_symbol <= context_symbol;
        read_forced <= context_forced;
        read_epoch <= epoch;
    end

    // edge 3: read data, bypass and collision selects
    reg        code_valid;
    reg        code_start;
    reg        code_end;
    reg  [9:0] code_context;
    reg        code_symbol;
    reg        code_forced;
    reg  [8:0] code_epoch;
    reg        code_collided;
    reg        select_write;
    reg        select_past1;
    reg        select_past2;
    reg        select_word0;
    reg        select_word1;
    reg        select_initial;
    reg [31:0] bank0_word;
    reg [31:0] bank1_word;
    wire       code_clk;
    wire       bank0_word_clk;
    wire       bank1_word_clk;
    wire [31:0] bank0_read;
    wire [31:0] bank1_read;

    reg        write_valid;
    reg        write_start;
    reg        write_end;
    reg  [9:0] write_context;
    reg  [8:0] write_epoch;
    reg        write_needed;
    reg  [5:0] write_index;
    reg        write_mps;
    reg [15:0] write_qe;
    reg  [3:0] write_shift;

    reg        past1_valid;
    reg  [9:0] past1_context;
    reg  [5:0] past1_index;
    reg        past1_mps;
    reg [15:0] past1_qe;
    reg  [3:0] past1_shift;
    reg  [5:0] past2_index;
    reg        past2_mps;
    reg [15:0] past2_qe;
    reg  [3:0] past2_shift;

    reg        last_write0;
    reg        last_write1;
    reg  [8:0] last_address0;
    reg  [8:0] last_address1;

    wire       match_write;
    wire       match_past1;
    wire       match_past2;
    wire       collide;

    // pixel m in the read stage against m-1 (code), m-2 (write) and m-3 (past1)
    assign match_write = code_valid & (code_context == read_context) & ~read_start;
    assign match_past1 = write_valid & (write_context == read_context) & ~read_start & ~code_start;
    assign match_past2 = past1_valid & (past1_context == read_context) & ~read_start & ~code_start & ~write_start;

    // a word read at the edge of a port-B write to its address is never used
    assign collide = read_context[9] ? (last_write1 & (last_address1 == read_context[8:0]))
                                     : (last_write0 & (last_address0 == read_context[8:0]));

    clock_gate u_code_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
    );

    always @(posedge code_clk) begin
        code_context <= read_context;
        code_symbol <= read_symbol;
        code_forced <= read_forced;
        code_epoch <= read_epoch;
        code_collided <= collide;
        select_write <= match_write;
        select_past1 <= ~match_write & match_past1;
        select_past2 <= ~match_write & ~match_past1 & match_past2;
        select_word0 <= ~match_write & ~match_past1 & ~match_past2 & ~collide & ~read_context[9];
        select_word1 <= ~match_write & ~match_past1 & ~match_past2 & ~collide & read_context[9];
        select_initial <= ~match_write & ~match_past1 & ~match_past2 & collide;
    end

    clock_gate u_bank0_word_gate (
        .clk         (clk),
        .enable      (read_valid & ~read_context[9]),
        .test_enable (scan_en),
        .gated_clk   (bank0_word_clk)
    );

    clock_gate u_bank1_word_gate (
        .clk         (clk),
        .enable      (read_valid & read_context[9]),
        .test_enable (scan_en),
        .gated_clk   (bank1_word_clk)
    );

    // nothing but these registers may follow the SRAM outputs
    always @(posedge bank0_word_clk) begin
        bank0_word <= bank0_read;
    end

    always @(posedge bank1_word_clk) begin
        bank1_word <= bank1_read;
    end

    // edge 4: code cycle, state selection
    // The bank is chosen by the selects registered at edge 3, and each bank word gets its own
    // epoch check and Qe shift, so that no multiplexer by context bit 9 comes before them.
    wire        word0_current;
    wire        word1_current;
    wire        take_word0;
    wire        take_word1;
    wire        take_word;
    wire        take_initial;
    wire [3:0]  word0_shift;
    wire [3:0]  word1_shift;
    wire [5:0]  state_index;
    wire        state_mps;
    wire [15:0] state_qe;
    wire [3:0]  state_shift;

    assign word0_current = bank0_word[31:23] == code_epoch;
    assign word1_current = bank1_word[31:23] == code_epoch;
    assign take_word0 = select_word0 & word0_current;
    assign take_word1 = select_word1 & word1_current;
    assign take_word = take_word0 | take_word1;
    assign take_initial = select_initial | (select_word0 & ~word0_current) | (select_word1 & ~word1_current);

    mqc_engine_shift u_word0_shift (
        .qe    (bank0_word[22:7]),
        .shift (word0_shift)
    );

    mqc_engine_shift u_word1_shift (
        .qe    (bank1_word[22:7]),
        .shift (word1_shift)
    );

    assign state_index = ({6{select_write}} & write_index)
                       | ({6{select_past1}} & past1_index)
                       | ({6{select_past2}} & past2_index)
                       | ({6{take_word0}} & bank0_word[5:0])
                       | ({6{take_word1}} & bank1_word[5:0]);
    assign state_mps = (select_write & write_mps)
                     | (select_past1 & past1_mps)
                     | (select_past2 & past2_mps)
                     | (take_word0 & bank0_word[6])
                     | (take_word1 & bank1_word[6]);
    assign state_qe = ({16{select_write}} & write_qe)
                    | ({16{select_past1}} & past1_qe)
                    | ({16{select_past2}} & past2_qe)
                    | ({16{take_word0}} & bank0_word[22:7])
                    | ({16{take_word1}} & bank1_word[22:7])
                    | ({16{take_initial}} & INITIAL_STATE[22:7]);
    assign state_shift = ({4{select_write}} & write_shift)
                       | ({4{select_past1}} & past1_shift)
                       | ({4{select_past2}} & past2_shift)
                       | ({4{take_word0}} & word0_shift)
                       | ({4{take_word1}} & word1_shift)
                       | ({4{take_initial}} & INITIAL_SHIFT);

    // edge 4: code cycle, MQ coder
    reg  [15:0] coder_a;
    reg  [27:0] coder_c;
    reg  [3:0]  coder_ct;
    reg  [7:0]  coder_b;
    reg         coder_first;
    reg  [1:0]  coded_count;
    reg  [7:0]  coded_first;
    reg  [7:0]  coded_second;
    wire [15:0] next_a;
    wire [27:0] next_c;
    wire [3:0]  next_ct;
    wire [7:0]  next_b;
    wire        next_first;
    wire [1:0]  next_count;
    wire [7:0]  next_byte_first;
    wire [7:0]  next_byte_second;
    wire [5:0]  next_index;
    wire        next_mps;
    wire [15:0] next_qe;
    wire [3:0]  next_shift;
    wire        next_changed;
    wire        write_clk;

    mqc_engine_coder u_coder (
        .start       (code_start),
        .symbol      (code_symbol),
        .index       (state_index),
        .mps         (state_mps),
        .qe          (state_qe),
        .qe_shift    (state_shift),
        .a_in        (coder_a),
        .c_in        (coder_c),
        .ct_in       (coder_ct),
        .b_in        (coder_b),
        .first_in    (coder_first),
        .a_out       (next_a),
        .c_out       (next_c),
        .ct_out      (next_ct),
        .b_out       (next_b),
        .first_out   (next_first),
        .byte_count  (next_count),
        .byte_first  (next_byte_first),
        .byte_second (next_byte_second),
        .next_index  (next_index),
        .next_mps    (next_mps),
        .next_qe     (next_qe),
        .next_shift  (next_shift),
        .changed     (next_changed)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (code_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        coder_a <= next_a;
        coder_c <= next_c;
        coder_ct <= next_ct;
        coder_b <= next_b;
        coder_first <= next_first;
        coded_count <= next_count;
        coded_first <= next_byte_first;
        coded_second <= next_byte_second;
        write_context <= code_context;
        write_epoch <= code_epoch;
        write_needed <= next_changed | code_forced;
        write_index <= next_index;
        write_mps <= next_mps;
        write_qe <= next_qe;
        write_shift <= next_shift;
    end

    // bypass history for pixels m-2 and m-3
    wire past1_clk;
    wire past2_clk;

    clock_gate u_past1_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (past1_clk)
    );

    always @(posedge past1_clk) begin
        past1_context <= write_context;
        past1_index <= write_index;
        past1_mps <= write_mps;
        past1_qe <= write_qe;
        past1_shift <= write_shift;
    end

    clock_gate u_past2_gate (
        .clk         (clk),
        .enable      (past1_valid),
        .test_enable (scan_en),
        .gated_clk   (past2_clk)
    );

    always @(posedge past2_clk) begin
        past2_index <= past1_index;
        past2_mps <= past1_mps;
        past2_qe <= past1_qe;
        past2_shift <= past1_shift;
    end

    // edge 5: write-back on port B, re-initialization in free slots
    wire       writeback0;
    wire       writeback1;
    wire       free0;
    wire       free1;
    reg  [5:0] reinit_choice0;
    reg  [5:0] reinit_choice1;
    reg  [8:0] reinit_address0;
    reg  [8:0] reinit_address1;
    wire       reinit0;
    wire       reinit1;
    wire        port_b_enable0;
    wire        port_b_enable1;
    wire [8:0]  port_b_address0;
    wire [8:0]  port_b_address1;
    wire [31:0] port_b_data0;
    wire [31:0] port_b_data1;
    wire [31:0] port_b_state;

    assign writeback0 = write_valid & write_needed & ~write_context[9];
    assign writeback1 = write_valid & write_needed & write_context[9];
    assign free0 = ~clearing & ~writeback0;
    assign free1 = ~clearing & ~writeback1;

    // oldest pair first, bank 0 owns pending bits 0, 1, 4, 5, 8 and 9
    always @* begin
        reinit_choice0 = 6'd0;
        reinit_address0 = 9'd0;
        if (reinit_pending[8]) begin
            reinit_choice0 = 6'b010000;
            reinit_address0 = {pair2, 1'b0};
        end else if (reinit_pending[9]) begin
            reinit_choice0 = 6'b100000;
            reinit_address0 = {pair2, 1'b1};
        end else if (reinit_pending[4]) begin
            reinit_choice0 = 6'b000100;
            reinit_address0 = {pair1, 1'b0};
        end else if (reinit_pending[5]) begin
            reinit_choice0 = 6'b001000;
            reinit_address0 = {pair1, 1'b1};
        end else if (reinit_pending[0]) begin
            reinit_choice0 = 6'b000001;
            reinit_address0 = {pair0, 1'b0};
        end else if (reinit_pending[1]) begin
            reinit_choice0 = 6'b000010;
            reinit_address0 = {pair0, 1'b1};
        end
    end

    always @* begin
        reinit_choice1 = 6'd0;
        reinit_address1 = 9'd0;
        if (reinit_pending[7]) begin
            reinit_choice1 = 6'b001000;
            reinit_address1 = {pair1, 1'b1};
        end else if (reinit_pending[2]) begin
            reinit_choice1 = 6'b000001;
            reinit_address1 = {pair0, 1'b0};
        end else if (reinit_pending[3]) begin
            reinit_choice1 = 6'b000010;
            reinit_address1 = {pair0, 1'b1};
        end
    end

    assign reinit0 = free0 & (|reinit_choice0);
    assign reinit1 = free1 & (|reinit_choice1);
    assign reinit_done = {{2{reinit1}} & reinit_choice1[5:4], {2{reinit0}} & reinit_choice0[5:4],
                          {2{reinit1}} & reinit_choice1[3:2], {2{reinit0}} & reinit_choice0[3:2],
                          {2{reinit1}} & reinit_choice1[1:0], {2{reinit0}} & reinit_choice0[1:0]};

    assign port_b_enable0 = clearing | writeback0 | reinit0;
    assign port_b_enable1 = clearing | writeback1 | reinit1;
    assign port_b_state = {write_epoch, write_qe, write_mps, write_index};
    assign port_b_address0 = clearing ? {clear_count, 1'b1} : (writeback0 ? write_context[8:0] : reinit_address0);
    assign port_b_address1 = clearing ? {clear_count, 1'b1} : (writeback1 ? write_context[8:0] : reinit_address1);
    assign port_b_data0 = writeback0 ? port_b_state : {clearing ? 9'd0 : epoch, INITIAL_STATE};
    assign port_b_data1 = writeback1 ? port_b_state : {clearing ? 9'd0 : epoch, INITIAL_STATE};

    // state banks: context bit 9 = 0 and = 1
    wire       port_a_enable0;
    wire       port_a_enable1;
    wire [8:0] port_a_address;

    assign port_a_enable0 = clearing | (context_valid & ~context_value[9]);
    assign port_a_enable1 = clearing | (context_valid & context_value[9]);
    assign port_a_address = clearing ? {clear_count, 1'b0} : context_value[8:0];

    sram_2p_512x32 u_bank0 (
        .clk     (clk),
        .a_en    (port_a_enable0),
        .a_we    (clearing),
        .a_addr  (port_a_address),
        .a_wdata ({9'd0, INITIAL_STATE}),
        .a_rdata (bank0_read),
        .b_en    (port_b_enable0),
        .b_we    (1'b1),
        .b_addr  (port_b_address0),
        .b_wdata (port_b_data0),
        .b_rdata ()
    );

    sram_2p_512x32 u_bank1 (
        .clk     (clk),
        .a_en    (port_a_enable1),
        .a_we    (clearing),
        .a_addr  (port_a_address),
        .a_wdata ({9'd0, INITIAL_STATE}),
        .a_rdata (bank1_read),
        .b_en    (port_b_enable1),
        .b_we    (1'b1),
        .b_addr  (port_b_address1),
        .b_wdata (port_b_data1),
        .b_rdata ()
    );

    // port-B addresses for the collision check
    always @(posedge clk) begin
        last_address0 <= port_b_address0;
        last_address1 <= port_b_address1;
    end

    // region end flush
    wire [1:0] flush_count;
    wire [7:0] flush_first;
    wire [7:0] flush_second;
    wire       flush_end;
    wire       flush_busy;

    mqc_engine_flush u_flush (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (write_valid & write_end),
        .a           (coder_a),
        .c           (coder_c),
        .ct          (coder_ct),
        .b           (coder_b),
        .first       (coder_first),
        .byte_count  (flush_count),
        .byte_first  (flush_first),
        .byte_second (flush_second),
        .stream_end  (flush_end),
        .busy        (flush_busy)
    );

    // byte output
    wire coded_out;
    wire output_load;
    wire output_clk;

    assign coded_out = write_valid & (coded_count != 2'd0);
    assign output_load = flush_busy | coded_out;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        byte_first <= flush_busy ? flush_first : coded_first;
        byte_second <= flush_busy ? flush_second : coded_second;
    end

    // pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_valid <= 1'b0;
            context_start <= 1'b0;
            context_end <= 1'b0;
            read_valid <= 1'b0;
            read_start <= 1'b0;
            read_end <= 1'b0;
            code_valid <= 1'b0;
            code_start <= 1'b0;
            code_end <= 1'b0;
            write_valid <= 1'b0;
            write_start <= 1'b0;
            write_end <= 1'b0;
            past1_valid <= 1'b0;
            last_write0 <= 1'b0;
            last_write1 <= 1'b0;
            byte_count <= 2'd0;
            stream_end <= 1'b0;
        end else begin
            context_valid <= pixel_valid;
            context_start <= pixel_start;
            context_end <= pixel_end;
            read_valid <= context_valid;
            read_start <= context_start;
            read_end <= context_end;
            code_valid <= read_valid;
            code_start <= read_start;
            code_end <= read_end;
            write_valid <= code_valid;
            write_start <= code_start;
            write_end <= code_end;
            past1_valid <= write_valid;
            last_write0 <= port_b_enable0;
            last_write1 <= port_b_enable1;
            byte_count <= flush_busy ? flush_count : (coded_out ? coded_count : 2'd0);
            stream_end <= flush_busy & flush_end;
        end
    end

    // write-back latency, collisions, pair slots, flow control
    reg [2:0] check_cycle;
    reg [2:0] context_tag;
    reg [2:0] read_tag;
    reg [2:0] code_tag;
    reg [2:0] write_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_cycle <= 3'd0;
        end else begin
            check_cycle <= check_cycle + 3'd1;
        end
    end

    always @(posedge context_clk) begin
        context_tag <= check_cycle;
    end

    always @(posedge read_clk) begin
        read_tag <= context_tag;
    end

    always @(posedge code_clk) begin
        code_tag <= read_tag;
    end

    always @(posedge write_clk) begin
        write_tag <= code_tag;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(writeback0 | writeback1) || (write_tag + 3'd4 == check_cycle));
            assert (!(code_valid & code_collided & take_word));
            assert (!(pixel_start & (|pending_kept[11:8])));
            assert (!(win_valid & clearing));
            assert (!(flush_busy & coded_out));
        end
    end

endmodule
