module mqc_engine_read (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        win_valid,
    input wire        clearing,
    input wire        port_a_enable0,
    input wire        port_a_enable1,
    input wire        read_valid,
    input wire [9:0]  read_context
);

    // reset in the first cycle only, functional mode, no window during the clear
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        assume (rst_n == !first_cycle);
        assume (!scan_en);
`ifndef WINDOW_IN_CLEAR
        if (!first_cycle) begin
            assume (!(win_valid & clearing));
        end
`endif
    end

    // port-A reads at the last edge
    reg bank0_read_done;
    reg bank1_read_done;

    always @(posedge clk) begin
        bank0_read_done <= port_a_enable0 & ~clearing;
        bank1_read_done <= port_a_enable1 & ~clearing;
    end

    // a read word is registered only after a read, never after a port-A write
    always @* begin
        if (!first_cycle) begin
            assert (!(read_valid & ~read_context[9]) || bank0_read_done);
            assert (!(read_valid & read_context[9]) || bank1_read_done);
            cover (read_valid & ~read_context[9] & bank0_read_done);
            cover (read_valid & read_context[9] & bank1_read_done);
        end
    end

endmodule

bind mqc_engine mqc_engine_read u_read (.*);
