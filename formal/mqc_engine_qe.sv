module mqc_engine_qe (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire [3:0]  color,
    input wire        win_valid,
    input wire        clearing,
    input wire [15:0] write_qe,
    input wire [15:0] past1_qe,
    input wire [15:0] past2_qe
);

    // reset in the first cycle only, functional mode, a fixed mask number, no window during
    // the clear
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
        if (!first_cycle) begin
            assume (!(win_valid & clearing));
        end
    end

    // no estimate of the table has bit 1 set
    always @* begin
        if (!first_cycle) begin
            assert (!write_qe[1]);
            assert (!past1_qe[1]);
            assert (!past2_qe[1]);
        end
    end

endmodule

bind mqc_engine mqc_engine_qe u_qe (.*);
