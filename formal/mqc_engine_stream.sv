module mqc_engine_stream (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire [3:0]  color,
    input wire        win_valid,
    input wire        win_eor,
    input wire        hold,
    input wire [1:0]  byte_count,
    input wire        stream_end
);

    // reset in the first cycle only, functional mode, a fixed mask number
    reg       first_cycle = 1'b1;
    reg [3:0] first_color;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        if (first_cycle) begin
            first_color <= color;
        end
    end

    always @* begin
        assume (rst_n == !first_cycle);
        assume (!scan_en);
        assume (color >= 4'd1 && color <= 4'd8);
        if (!first_cycle) begin
            assume (color == first_color);
        end
    end

    // flow control with a latency of three or four cycles, and region ends four cycles apart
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

    // the chunk buffer's stream rules: at most two bytes, a stream ends on a byte, and two
    // streams never end in consecutive cycles
    reg stream_end_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_end_last <= 1'b0;
        end else begin
            stream_end_last <= stream_end;
        end
    end

    always @* begin
        if (!first_cycle) begin
            assert (byte_count != 2'd3);
            assert (!stream_end || byte_count != 2'd0);
            assert (!(stream_end && stream_end_last));
        end
    end

endmodule

bind mqc_engine mqc_engine_stream u_stream (.*);
