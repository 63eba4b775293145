module mqc_engine_free1 (
    input wire       clk,
    input wire       rst_n,
    input wire       win_valid,
    input wire       clearing,
    input wire       writeback1,
    input wire [5:0] reinit_choice1,
    input wire       reinit1,
    input wire       port_a_enable0,
    input wire       port_a_enable1,
    input wire       read_valid,
    input wire [9:0] read_context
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

    // The engine's input rule: no window while the state memories are cleared. NO_WINDOW_RULE
    // drops it and must fail. In the partition the rule is proved from the port's flow control
    // instead (PORT_RULE).
`ifndef NO_WINDOW_RULE
    always @* begin
        assume (!(win_valid & clearing));
    end
`endif

`ifdef PORT_RULE
    always @* begin
        if (!first_cycle) begin
            window_rule: assert (!(win_valid & clearing));
        end
    end
`endif

    // port-A accesses that were reads alone, one edge back
    reg bank0_read_sampled;
    reg bank1_read_sampled;

    always @(posedge clk) begin
        bank0_read_sampled <= port_a_enable0 & ~clearing;
        bank1_read_sampled <= port_a_enable1 & ~clearing;
    end

    // Bank 1's re-initialization is the same with or without the clearing term of free1, and
    // every bank word register loads the data of a port-A read, never of a clearing write. Each
    // failing task keeps one of these.
    always @* begin
        if (!first_cycle) begin
`ifdef COVER
            cover (reinit1);
            cover (read_valid & ~read_context[9]);
            cover (read_valid & read_context[9]);
`endif
`ifndef SKIP_FREE1
            free1_term: assert (reinit1 == (~writeback1 & (|reinit_choice1)));
`endif
`ifndef SKIP_BANK0
            bank0_word_load: assert (!(read_valid & ~read_context[9]) || bank0_read_sampled);
`endif
`ifndef SKIP_BANK1
            bank1_word_load: assert (!(read_valid & read_context[9]) || bank1_read_sampled);
`endif
        end
    end

endmodule

bind mqc_engine mqc_engine_free1 u_free1 (.*);
