module sram_2p_512x32 (
    input  wire        clk,
    input  wire        a_en,
    input  wire        a_we,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_wdata,
    output wire [31:0] a_rdata,
    input  wire        b_en,
    input  wire        b_we,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_wdata,
    output wire [31:0] b_rdata
);

    // Bank that keeps bit 8 (Qe bit 1) of one word at an arbitrary address. A read of any other
    // address returns bit 8 low and every other bit free. This stands for every address: in a
    // run where some word first takes a high bit 8 after its clear, choose that word, and each
    // earlier read of another word returned bit 8 low, as the checks below hold for all words.
    (* anyseq *) wire [8:0]  free_address;
    (* anyseq *) wire [31:0] free_a;
    (* anyseq *) wire [31:0] free_b;
    reg       first_cycle = 1'b1;
    reg [8:0] chosen_address;
    reg tracked_bit;
    reg tracked_cleared;
    reg read_done;
    reg read_bit;

    // chosen in the first cycle and held
    wire [8:0] tracked_address = first_cycle ? free_address : chosen_address;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        chosen_address <= tracked_address;
    end

    wire a_write = a_en & a_we;
    wire a_read = a_en & ~a_we;
    wire b_write = b_en & b_we;
    wire a_tracked = a_addr == tracked_address;
    wire b_tracked = b_addr == tracked_address;

    // a read at the edge of a port-B write to its address returns a free word
    always @(posedge clk) begin
        if (b_write & b_tracked) begin
            tracked_bit <= b_wdata[8];
        end else if (a_write & a_tracked) begin
            tracked_bit <= a_wdata[8];
        end

        if ((b_write & b_tracked) | (a_write & a_tracked)) begin
            tracked_cleared <= 1'b1;
        end

        read_done <= a_read & ~(b_write & (b_addr == a_addr));
        read_bit <= a_tracked ? tracked_bit : 1'b0;
    end

    // the word read at the last edge, else any word
    assign a_rdata = read_done ? {free_a[31:9], read_bit, free_a[7:0]} : free_a;
    assign b_rdata = free_b;

    always @* begin
        if (first_cycle) begin
            assume (!tracked_cleared);
            assume (!read_done);
        end
        if (!first_cycle) begin
            assert (!(a_read & a_tracked & ~tracked_cleared));
            assert (!(a_write & b_write & a_tracked & b_tracked));
            assert (!tracked_cleared || !tracked_bit);
        end
    end

endmodule
