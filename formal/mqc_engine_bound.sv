module mqc_engine_bound (
    input wire        clk,
    input wire        rst_n,
    input wire [3:0]  color,
    input wire        win_valid,
    input wire        win_sor,
    input wire        win_eor,
    input wire [3:0]  win_colors,
    input wire [39:0] win_pixels,
    input wire        hold,
    input wire        region_active,
    input wire [8:0]  epoch,
    input wire        clearing,
    input wire        port_a_enable0,
    input wire        port_a_enable1,
    input wire [8:0]  port_a_address,
    input wire        port_b_enable0,
    input wire        port_b_enable1,
    input wire [8:0]  port_b_address0,
    input wire [8:0]  port_b_address1,
    input wire [31:0] port_b_data0,
    input wire [31:0] port_b_data1,
    input wire        writeback0,
    input wire        writeback1,
    input wire        write_valid,
    input wire        write_needed,
    input wire [2:0]  write_tag,
    input wire [2:0]  check_cycle,
    input wire        code_valid,
    input wire        code_collided,
    input wire        take_word
);

    // reset in the first cycle only, a fixed mask number
    reg first_cycle = 1'b1;
    (* anyconst *) wire [3:0] fixed_color;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        assume (rst_n == !first_cycle);
        assume (color == fixed_color);
        assume (fixed_color >= 4'd1 && fixed_color <= 4'd8);
    end

    // Flow control, and region ends four cycles apart. The top turns a window into a bubble when
    // the engine's hold was high three cycles before it reaches the engine; one more window after
    // hold rises is allowed too, so the proof covers a latency of three or four cycles.
    reg [4:0] hold_history;
    reg [2:0] since_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_history <= 5'b11111;
            since_end <= 3'd4;
        end else begin
            hold_history <= {hold_history[3:0], hold};
            if (win_valid & win_eor) begin
                since_end <= 3'd1;
            end else if (since_end != 3'd4) begin
                since_end <= since_end + 3'd1;
            end
        end
    end

    always @* begin
        assume (!win_valid || !(hold_history[3] && hold_history[4]));
        assume (!(win_valid & win_eor) || since_end == 3'd4);
    end

    // own model of the windows the engine codes
    reg        model_active;
    reg  [8:0] model_epoch;
    wire       model_valid_in;
    wire       model_start_in;
    wire [9:0] model_context_in;
    wire [8:0] model_epoch_in;
    reg  [3:0] model_valid;
    reg  [9:0] model_context [1:4];
    reg  [8:0] model_window_epoch [1:4];

    assign model_valid_in = win_valid & (win_sor ? color < win_colors : model_active);
    assign model_start_in = model_valid_in & win_sor;
    assign model_epoch_in = model_epoch + {8'd0, model_start_in};

    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_context
            assign model_context_in[k] = win_pixels[4 * k + 3 -: 4] == color;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            model_active <= 1'b0;
            model_epoch <= 9'd0;
            model_valid <= 4'd0;
        end else begin
            if (win_valid & win_sor) begin
                model_active <= color < win_colors;
            end
            model_epoch <= model_epoch_in;
            model_valid <= {model_valid[2:0], model_valid_in};
        end
    end

    always @(posedge clk) begin
        model_context[1] <= model_context_in;
        model_context[2] <= model_context[1];
        model_context[3] <= model_context[2];
        model_context[4] <= model_context[3];
        model_window_epoch[1] <= model_epoch_in;
        model_window_epoch[2] <= model_window_epoch[1];
        model_window_epoch[3] <= model_window_epoch[2];
        model_window_epoch[4] <= model_window_epoch[3];
    end

    // checks at each edge: edge 2 read and edge 5 write-back of the window captured at edge 0
    always @(posedge clk) begin
        if (rst_n) begin
            assert (model_active == region_active);
            assert (model_epoch == epoch);
            assert (!clearing || (hold && (&hold_history)));

            if (model_valid[0]) begin
                assert (!clearing);
                assert (model_context[1][9] ? port_a_enable1 : port_a_enable0);
                assert (port_a_address == model_context[1][8:0]);
            end

            assert (!(code_valid & code_collided & take_word));
            assert (!(writeback0 | writeback1) || (write_tag + 3'd4 == check_cycle));

            assert (write_valid == model_valid[3]);
            cover (model_valid[3] && write_needed && (writeback0 | writeback1));
            if (model_valid[3] && write_needed) begin
                assert (model_context[4][9] ? writeback1 : writeback0);
            end
            if (writeback0) begin
                assert (model_valid[3] && !model_context[4][9]);
                assert (port_b_enable0);
                assert (port_b_address0 == model_context[4][8:0]);
                assert (port_b_data0[31:23] == model_window_epoch[4]);
            end
            if (writeback1) begin
                assert (model_valid[3] && model_context[4][9]);
                assert (port_b_enable1);
                assert (port_b_address1 == model_context[4][8:0]);
                assert (port_b_data1[31:23] == model_window_epoch[4]);
            end
        end
    end

endmodule

bind mqc_engine mqc_engine_bound u_bound (.*);
