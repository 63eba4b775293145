// ACCOUNTING_ONLY proves the single-copy chunk accounting, ACCOUNTING_ASSUMED takes it as proved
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

module mqc_chunk_packer_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [7:0]  engine_color,
    input wire        window_valid,
    input wire        window_sor,
    input wire [3:0]  window_colors,
    input wire [3:0]  byte_count,
    input wire [15:0] byte_first,
    input wire [15:0] byte_second,
    input wire [1:0]  stream_end,
    input wire        grant
);

    // reset in the first cycle, then any inputs within the engine's output range of 0 to 2
    // bytes a cycle, in functional mode
    wire scan_en = 1'b0;
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
        end
        assume (byte_count[1:0] != 2'd3);
        assume (byte_count[3:2] != 2'd3);
    end

    wire        reference_avail;
    wire        reference_valid;
    wire        reference_last;
    wire [31:0] reference_data;
    wire        reference_near_full;
    wire        mutant_avail;
    wire        mutant_valid;
    wire        mutant_last;
    wire [31:0] mutant_data;
    wire        mutant_near_full;

    mqc_chunk_packer #(
        .ENGINES (2)
    ) u_reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .engine_color  (engine_color),
        .window_valid  (window_valid),
        .window_sor    (window_sor),
        .window_colors (window_colors),
        .byte_count    (byte_count),
        .byte_first    (byte_first),
        .byte_second   (byte_second),
        .stream_end    (stream_end),
        .grant         (grant),
        .chunk_avail   (reference_avail),
        .chunk_valid   (reference_valid),
        .chunk_last    (reference_last),
        .chunk_data    (reference_data),
        .near_full     (reference_near_full)
    );

    mqc_chunk_packer_mutant #(
        .ENGINES (2)
    ) u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .engine_color  (engine_color),
        .window_valid  (window_valid),
        .window_sor    (window_sor),
        .window_colors (window_colors),
        .byte_count    (byte_count),
        .byte_first    (byte_first),
        .byte_second   (byte_second),
        .stream_end    (stream_end),
        .grant         (grant),
        .chunk_avail   (mutant_avail),
        .chunk_valid   (mutant_valid),
        .chunk_last    (mutant_last),
        .chunk_data    (mutant_data),
        .near_full     (mutant_near_full)
    );

    // every output in every cycle
    always @* begin
        if (!first_cycle) begin
            `EQUAL(reference_avail == mutant_avail);
            `EQUAL(reference_valid == mutant_valid);
            `EQUAL(reference_last == mutant_last);
            `EQUAL(reference_data == mutant_data);
            `EQUAL(reference_near_full == mutant_near_full);
        end
    end

`ifndef OUTPUTS_ONLY
    // induction helpers: the copies agree on every register but lane 3 of word 13, and that lane
    // differs only while it holds no byte that a chunk sends unmasked
    always @* begin
        if (!first_cycle) begin
            `EQUAL(u_reference.region_next == u_mutant.region_next);
            `EQUAL(u_reference.sending == u_mutant.sending);
            `EQUAL(u_reference.engine_select == u_mutant.engine_select);
            `EQUAL(u_reference.words_left == u_mutant.words_left);
            `EQUAL(u_reference.tail_bytes == u_mutant.tail_bytes);
            `EQUAL(u_reference.last_served == u_mutant.last_served);
            `EQUAL(u_reference.chunk_avail == u_mutant.chunk_avail);
            `EQUAL(u_reference.chunk_valid == u_mutant.chunk_valid);
            `EQUAL(u_reference.chunk_last == u_mutant.chunk_last);
            `EQUAL(u_reference.chunk_data == u_mutant.chunk_data);
            `EQUAL(u_reference.near_full == u_mutant.near_full);
            `ACCOUNTING(u_reference.sending || u_reference.words_left == 3'd0);
            `ACCOUNTING(!u_reference.sending || (u_reference.words_left != 3'd0 && u_reference.words_left <= 3'd4));
        end
    end

    genvar engine;
    genvar entry;
    genvar lane;
    generate
        for (engine = 0; engine < 2; engine = engine + 1) begin : g_engine
            wire [1:0]  fill = u_reference.g_engine[engine].u_buffer.fill;
            wire [3:0]  chunk_fill = u_reference.g_engine[engine].u_buffer.chunk_fill;
            wire [3:0]  write_pointer = u_reference.g_engine[engine].u_buffer.write_pointer;
            wire [3:0]  read_pointer = u_reference.g_engine[engine].u_buffer.read_pointer;
            wire [4:0]  word_count = u_reference.g_engine[engine].u_buffer.word_count;
            wire [2:0]  header_write_pointer = u_reference.g_engine[engine].u_buffer.header_write_pointer;
            wire [2:0]  header_read_pointer = u_reference.g_engine[engine].u_buffer.header_read_pointer;
            wire [3:0]  header_count = u_reference.g_engine[engine].u_buffer.header_count;
            wire        last_pending = u_reference.g_engine[engine].u_buffer.last_pending;
            wire        open_word = fill != 2'd0;
            wire [2:0]  region_write_pointer = u_reference.g_engine[engine].u_buffer.region_write_pointer;
            wire [2:0]  region_read_pointer = u_reference.g_engine[engine].u_buffer.region_read_pointer;
            wire [2:0]  in_flight = (u_reference.sending && u_reference.engine_select == engine) ? u_reference.words_left : 3'd0;

            always @* begin
                if (!first_cycle) begin
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.fill == fill);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.chunk_fill == chunk_fill);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.write_pointer == write_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.read_pointer == read_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.word_count == word_count);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.header_write_pointer == header_write_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.header_read_pointer == header_read_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.header_count == header_count);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.last_pending == last_pending);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.region_write_pointer == region_write_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.region_read_pointer == region_read_pointer);
                    `EQUAL(u_mutant.g_engine[engine].u_buffer.region_count == u_reference.g_engine[engine].u_buffer.region_count);
                    `ACCOUNTING(region_read_pointer <= 3'd5);
                    `ACCOUNTING(region_write_pointer <= 3'd5);
                end
            end

            // chunk accounting: the words in flight, behind each waiting header, of a one-byte
            // last chunk still without its header, and of the open chunk
            wire [4:0] header_value [0:7];
            wire [3:0] header_size [0:7];
            wire [5:0] header_words [0:7];
            wire [5:0] header_start [0:8];
            wire [7:0] header_final13;

            assign header_start[0] = {3'd0, in_flight};

            for (entry = 0; entry < 8; entry = entry + 1) begin : g_header
                wire [2:0] slot = header_read_pointer + entry;

                assign header_value[entry] = u_reference.g_engine[engine].u_buffer.g_header[entry].header_value;
                assign header_size[entry] = header_value[slot][3:0];
                assign header_words[entry] = (entry < header_count) ? {4'd0, header_size[entry][3:2]} + 6'd1 : 6'd0;
                assign header_start[entry + 1] = header_start[entry] + header_words[entry];
                assign header_final13[entry] = (entry < header_count) && (header_size[entry][1:0] != 2'd3)
                                             && (read_pointer + header_start[entry][3:0] + {2'd0, header_size[entry][3:2]} == 4'd13);
            end

            wire [5:0] accounted = header_start[8] + {5'd0, last_pending} + {4'd0, chunk_fill[3:2]} + {5'd0, open_word};

            // where word 13 stands
            wire [3:0] distance13 = 4'd13 - read_pointer;
            wire       allocated13 = {1'b0, distance13} < word_count;
            wire       open13 = open_word && write_pointer == 4'd13;
            wire       pending13 = last_pending && write_pointer - 4'd1 == 4'd13;
            wire       in_flight13 = in_flight != 3'd0 && read_pointer + {1'b0, in_flight} - 4'd1 == 4'd13
                                     && u_reference.tail_bytes != 2'd0;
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

            for (entry = 0; entry < 16; entry = entry + 1) begin : g_word
                for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                    wire [7:0] reference_value = u_reference.g_engine[engine].u_buffer.g_word[entry].g_lane[lane].lane_value;
                    wire [7:0] mutant_value = u_mutant.g_engine[engine].u_buffer.g_word[entry].g_lane[lane].lane_value;

                    always @* begin
                        if (!first_cycle) begin
                            if (entry == 13 && lane == 3) begin
                                `EQUAL(reference_value == mutant_value || unsent13);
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
                        `EQUAL(u_reference.g_engine[engine].u_buffer.g_header[entry].header_value
                                == u_mutant.g_engine[engine].u_buffer.g_header[entry].header_value);
                    end
                end
            end

            for (entry = 0; entry < 6; entry = entry + 1) begin : g_region_value
                always @* begin
                    if (!first_cycle) begin
                        `EQUAL(u_reference.g_engine[engine].u_buffer.g_region[entry].region_value
                                == u_mutant.g_engine[engine].u_buffer.g_region[entry].region_value);
                    end
                end
            end
        end
    endgenerate
`endif

endmodule
