module mqc_engine_reinit (
    input wire        clk,
    input wire        rst_n,
    input wire [3:0]  color,
    input wire        win_valid,
    input wire        win_sor,
    input wire        win_eor,
    input wire [39:0] win_pixels,
    input wire        hold,
    input wire        clearing,
    input wire [11:0] reinit_pending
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

    // flow control at the partition port. The partition registers the engine's hold once more
    // as win_hold, so the window in cycle k is a bubble whenever the engine's hold was high in
    // cycle k - 4. HOLD_SLACK also lets one more window through after hold rises.
    reg [4:0] hold_history;
    reg [2:0] since_end;
    reg       in_region;
    reg [2:0] region_pixels;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_history <= 5'b11111;
            since_end <= 3'd4;
            in_region <= 1'b0;
            region_pixels <= 3'd0;
        end else begin
            hold_history <= {hold_history[3:0], hold};
            if (win_valid & win_eor) begin
                since_end <= 3'd1;
            end else if (since_end != 3'd4) begin
                since_end <= since_end + 3'd1;
            end
            if (win_valid) begin
                in_region <= ~win_eor;
                region_pixels <= win_sor ? 3'd1 : region_pixels + {2'd0, region_pixels != 3'd5};
            end
        end
    end

    always @* begin
`ifdef HOLD_SLACK
        assume (!win_valid || !(hold_history[3] && hold_history[4]));
`else
        assume (!win_valid || !hold_history[3]);
`endif
        assume (!(win_valid & win_eor) || since_end == 3'd4);
        assume (!win_valid || (win_sor == !in_region));
    end

    // template geometry: a neighbour outside the region never matches the mask number, and
    // the neighbour of context bit 9 at (x - 1, y - 2) lies outside for the first
    // 2 * width + 1 pixels of a region, and for every pixel when the width is 1
    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_first
            always @* begin
                assume (!(win_valid & win_sor) || win_pixels[4 * k + 3 -: 4] != color);
            end
        end
    endgenerate

`ifndef FIRST_PIXEL_ONLY
    always @* begin
        assume (!(win_valid & !win_sor & region_pixels != 3'd5) || win_pixels[39:36] != color);
    end
`endif

    // bank 1 re-initialization queue
    always @(posedge clk) begin
        if (rst_n) begin
`ifdef COVER
            cover (!clearing && reinit_pending[7] && !reinit_pending[6] && reinit_pending[11:10] == 2'b00);
`else
            assert (!reinit_pending[6]);
            assert (!reinit_pending[10]);
            assert (!reinit_pending[11]);
`endif
        end
    end

endmodule

bind mqc_engine mqc_engine_reinit u_reinit (.*);
