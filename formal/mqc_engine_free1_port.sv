module mqc_engine_free1_port (
    input wire clk,
    input wire rst_n,
    input wire win_valid,
    input wire win_hold
);

    // reset in the first cycle, then at any time
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
        end
    end

    // Flow control at the partition port: the top's boundary register and window copy turn the
    // window two cycles after win_hold into a bubble, and both read as held until the partition
    // leaves reset. NO_FLOW_CONTROL drops this and must fail.
    reg [1:0] hold_history;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_history <= 2'b11;
        end else begin
            hold_history <= {hold_history[0], win_hold};
        end
    end

`ifndef NO_FLOW_CONTROL
    always @* begin
        assume (!win_valid || !hold_history[1]);
    end
`endif

endmodule

bind mqc_partition mqc_engine_free1_port u_free1_port (.*);
