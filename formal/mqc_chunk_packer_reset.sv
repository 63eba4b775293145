module mqc_chunk_packer_reset (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    input wire grant,
    input wire sending,
    input wire chunk_valid
);

    // reset in the first cycle and whenever else, any start state, functional mode
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
        end
        assume (!scan_en);
    end

    // a grant since the last reset
    reg granted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted <= 1'b0;
        end else if (grant) begin
            granted <= 1'b1;
        end
    end

    // no chunk word leaves before the top has granted one
    always @* begin
        if (!first_cycle && rst_n) begin
            assert (!chunk_valid || granted);
            assert (!sending || granted);
        end
    end

endmodule

bind mqc_chunk_packer mqc_chunk_packer_reset u_reset (.*);
