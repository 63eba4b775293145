// ACCOUNTING_ONLY proves the chunk accounting of the reference copy, ACCOUNTING_ASSUMED takes it
// as proved and checks the copies against each other
`ifdef ACCOUNTING_ONLY
`define ACCOUNTING(condition) assert (condition)
`define EQUAL(condition)
`elsif ACCOUNTING_ASSUMED
`define ACCOUNTING(condition) assume (condition)
`define EQUAL(condition) assert (condition)
`else
`define ACCOUNTING(condition) assert (condition)
`define EQUAL(condition) assert (condition)
`endif

module mqc_chunk_buffer_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        region_push,
    input wire [15:0] region_number,
    input wire [1:0]  byte_count,
    input wire [7:0]  byte_first,
    input wire [7:0]  byte_second,
    input wire        stream_end,
    input wire        grant
);

    // reset in the first cycle, then any bytes within the engine's 0 to 2 a cycle, in
    // functional mode
    wire scan_en = 1'b0;
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
        end
        assume (byte_count != 2'd3);
    end

    // The packer's side of one buffer: a header pop when granted with no chunk in progress, then
    // one word pop a cycle until the chunk's last word, whose bytes past the count are cleared.
    // grant stands for the merger's grant and the choice between the two engines.
    reg        sending;
    reg  [2:0] words_left;
    reg  [1:0] tail_bytes;
    wire       header_pop;
    wire       word_pop;
    wire       final_word = words_left == 3'd1;
    reg [31:0] tail_mask;

    wire        reference_ready;
    wire        reference_ready_next;
    wire        reference_last;
    wire [3:0]  reference_size;
    wire [15:0] reference_region;
    wire [31:0] reference_word;
    wire        reference_near_full;
    wire        mutant_ready;
    wire        mutant_ready_next;
    wire        mutant_last;
    wire [3:0]  mutant_size;
    wire [15:0] mutant_region;
    wire [31:0] mutant_word;
    wire        mutant_near_full;

    assign header_pop = grant & ~sending & reference_ready;
    assign word_pop = sending;

    always @(*) begin
        case (tail_bytes)
            2'd1: tail_mask = 32'hff00_0000;
            2'd2: tail_mask = 32'hffff_0000;
            2'd3: tail_mask = 32'hffff_ff00;
            default: tail_mask = 32'hffff_ffff;
        endcase
    end

    wire [31:0] word_mask = final_word ? tail_mask : 32'hffff_ffff;
    wire [4:0]  start_bytes = {1'b0, reference_size} + 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= 1'b0;
            words_left <= 3'd0;
            tail_bytes <= 2'd0;
        end else if (header_pop) begin
            sending <= 1'b1;
            words_left <= {1'b0, reference_size[3:2]} + 3'd1;
            tail_bytes <= start_bytes[1:0];
        end else if (sending) begin
            sending <= ~final_word;
            words_left <= words_left - 3'd1;
        end
    end

    mqc_chunk_buffer u_reference (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .region_push      (region_push),
        .region_number    (region_number),
        .byte_count       (byte_count),
        .byte_first       (byte_first),
        .byte_second      (byte_second),
        .stream_end       (stream_end),
        .header_pop       (header_pop),
        .word_pop         (word_pop),
        .chunk_ready      (reference_ready),
        .chunk_ready_next (reference_ready_next),
        .header_last      (reference_last),
        .header_size      (reference_size),
        .header_region    (reference_region),
        .word_out         (reference_word),
        .near_full        (reference_near_full)
    );

    mqc_chunk_buffer_mutant u_mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .region_push      (region_push),
        .region_number    (region_number),
        .byte_count       (byte_count),
        .byte_first       (byte_first),
        .byte_second      (byte_second),
        .stream_end       (stream_end),
        .header_pop       (header_pop),
        .word_pop         (word_pop),
        .chunk_ready      (mutant_ready),
        .chunk_ready_next (mutant_ready_next),
        .header_last      (mutant_last),
        .header_size      (mutant_size),
        .header_region    (mutant_region),
        .word_out         (mutant_word),
        .near_full        (mutant_near_full)
    );

    // Every output in every cycle but the data word, which the packer reads only while it sends
    // this buffer's chunk, with the bytes past the count cleared in the last word. Equal reads
    // keep the two packers' own registers equal, so no output of the packer differs either.
    always @* begin
        if (!first_cycle) begin
            `EQUAL(reference_ready == mutant_ready);
            `EQUAL(reference_ready_next == mutant_ready_next);
            `EQUAL(reference_last == mutant_last);
            `EQUAL(reference_size == mutant_size);
            `EQUAL(reference_region == mutant_region);
            `EQUAL(reference_near_full == mutant_near_full);
            if (sending) begin
                `EQUAL((reference_word & word_mask) == (mutant_word & word_mask));
            end
        end
    end

`ifndef OUTPUTS_ONLY
    // induction helpers: the copies agree on every register but lane 3 of word 13, and that lane
    // differs only while it holds no byte that a chunk sends unmasked
    wire [1:0]  fill = u_reference.fill;
    wire [3:0]  chunk_fill = u_reference.chunk_fill;
    wire [3:0]  write_pointer = u_reference.write_pointer;
    wire [3:0]  read_pointer = u_reference.read_pointer;
    wire [4:0]  word_count = u_reference.word_count;
    wire [2:0]  header_write_pointer = u_reference.header_write_pointer;
    wire [2:0]  header_read_pointer = u_reference.header_read_pointer;
    wire [3:0]  header_count = u_reference.header_count;
    wire        last_pending = u_reference.last_pending;
    wire        open_word = fill != 2'd0;
    wire [2:0]  region_write_pointer = u_reference.region_write_pointer;
    wire [2:0]  region_read_pointer = u_reference.region_read_pointer;
    wire [2:0]  in_flight = sending ? words_left : 3'd0;

    always @* begin
        if (!first_cycle) begin
            `EQUAL(u_mutant.fill == fill);
            `EQUAL(u_mutant.chunk_fill == chunk_fill);
            `EQUAL(u_mutant.write_pointer == write_pointer);
            `EQUAL(u_mutant.read_pointer == read_pointer);
            `EQUAL(u_mutant.word_count == word_count);
            `EQUAL(u_mutant.header_write_pointer == header_write_pointer);
            `EQUAL(u_mutant.header_read_pointer == header_read_pointer);
            `EQUAL(u_mutant.header_count == header_count);
            `EQUAL(u_mutant.last_pending == last_pending);
            `EQUAL(u_mutant.region_write_pointer == region_write_pointer);
            `EQUAL(u_mutant.region_read_pointer == region_read_pointer);
            `EQUAL(u_mutant.region_count == u_reference.region_count);
            `ACCOUNTING(sending || words_left == 3'd0);
            `ACCOUNTING(!sending || (words_left != 3'd0 && words_left <= 3'd4));
            `ACCOUNTING(region_read_pointer <= 3'd5);
            `ACCOUNTING(region_write_pointer <= 3'd5);
        end
    end

    // chunk accounting: the words in flight, behind each waiting header, of a one-byte last chunk
    // still without its header, and of the open chunk
    wire [4:0] header_value [0:7];
    wire [3:0] header_size [0:7];
    wire [5:0] header_words [0:7];
    wire [5:0] header_start [0:8];
    wire [7:0] header_final13;

    assign header_start[0] = {3'd0, in_flight};

    genvar entry;
    genvar lane;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_header
            wire [2:0] slot = header_read_pointer + entry;

            assign header_value[entry] = u_reference.g_header[entry].header_value;
            assign header_size[entry] = header_value[slot][3:0];
            assign header_words[entry] = (entry < header_count) ? {4'd0, header_size[entry][3:2]} + 6'd1 : 6'd0;
            assign header_start[entry + 1] = header_start[entry] + header_words[entry];
            assign header_final13[entry] = (entry < header_count) && (header_size[entry][1:0] != 2'd3)
                                         && (read_pointer + header_start[entry][3:0] + {2'd0, header_size[entry][3:2]} == 4'd13);
        end
    endgenerate

    wire [5:0] accounted = header_start[8] + {5'd0, last_pending} + {4'd0, chunk_fill[3:2]} + {5'd0, open_word};

    // where word 13 stands
    wire [3:0] distance13 = 4'd13 - read_pointer;
    wire       allocated13 = {1'b0, distance13} < word_count;
    wire       open13 = open_word && write_pointer == 4'd13;
    wire       pending13 = last_pending && write_pointer - 4'd1 == 4'd13;
    wire       in_flight13 = in_flight != 3'd0 && read_pointer + {1'b0, in_flight} - 4'd1 == 4'd13 && tail_bytes != 2'd0;
    wire       unsent13 = !allocated13 || open13 || pending13 || in_flight13 || (|header_final13);

    always @* begin
        if (!first_cycle) begin
            `ACCOUNTING(fill == chunk_fill[1:0]);
            `ACCOUNTING(word_count <= 5'd16);
            `ACCOUNTING(header_count <= 4'd8);
            `ACCOUNTING(header_write_pointer == header_read_pointer + header_count[2:0]);
            `ACCOUNTING(write_pointer == read_pointer + word_count[3:0] - {3'd0, open_word});
            `ACCOUNTING({1'b0, word_count} == accounted);
            `ACCOUNTING(!last_pending || chunk_fill == 4'd0);
        end
    end

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_word
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire [7:0] reference_value = u_reference.g_word[entry].g_lane[lane].lane_value;
                wire [7:0] mutant_value = u_mutant.g_word[entry].g_lane[lane].lane_value;

                always @* begin
                    if (!first_cycle) begin
                        if (entry == 13 && lane == 3) begin
                            `EQUAL(reference_value == mutant_value || unsent13);
`ifdef COVER
                            cover (reference_value != mutant_value && word_pop && read_pointer == 4'd13);
`endif
                        end else begin
                            `EQUAL(reference_value == mutant_value);
                        end
                    end
                end
            end
        end

        for (entry = 0; entry < 8; entry = entry + 1) begin : g_header_value
            always @* begin
                if (!first_cycle) begin
                    `EQUAL(u_reference.g_header[entry].header_value == u_mutant.g_header[entry].header_value);
                end
            end
        end

        for (entry = 0; entry < 6; entry = entry + 1) begin : g_region_value
            always @* begin
                if (!first_cycle) begin
                    `EQUAL(u_reference.g_region[entry].region_value == u_mutant.g_region[entry].region_value);
                end
            end
        end
    endgenerate
`endif

endmodule
