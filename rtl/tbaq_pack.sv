// ======================================================================
// tbaq_pack.sv
// Block header, bit packing and output FIFO
// ======================================================================

module tbaq_pack
    import tbaq_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Block header from the allocator
    input  logic        hdr_valid,
    input  logic [15:0] hdr_index,
    input  logic [16:0] hdr_budget,
    input  logic [8:0]  hdr_k,
    input  logic [16:0] hdr_bits,
    input  logic [4:0]  hdr_real_segs,
    input  logic        hdr_flushed,
    input  logic        hdr_frame_err,
    input  logic [7:0]  hdr_m,

    // Codes from the quantizer
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [7:0]  in_code_i,
    input  logic [7:0]  in_code_q,
    input  logic [3:0]  in_bits,
    input  logic [15:0] in_map,
    input  logic        in_seg0,
    input  logic        in_first,
    input  logic        in_last,

    // Code port
    output logic        code_valid,
    input  logic        code_ready,
    output logic [31:0] code_data,
    output logic        code_last,
    output logic        blk_emitted
);

    localparam int HEADER_DEPTH = 3;
    localparam int HEADER_WIDTH = 74;
    localparam int CODE_DEPTH   = 8;
    localparam int CODE_WIDTH   = 34;

    // Room for one more coefficient once the refused ones have landed
    localparam logic [4:0] READY_LIMIT = 5'(CODE_DEPTH - 1);

    // ==================================================================
    // Header queue
    // ==================================================================

    // A header leaves the queue when its last word is sent. The packing side
    // reads the head at a block's first coefficient, which comes before that.
    logic [HEADER_WIDTH-1:0] header_head;
    logic                    header_not_empty;
    logic [1:0]              header_count;
    logic                    header_pop;

    logic [15:0] head_index;
    logic [16:0] head_budget;
    logic [8:0]  head_k;
    logic [16:0] head_bits;
    logic [4:0]  head_real_segs;
    logic        head_flushed;
    logic        head_frame_err;
    logic [7:0]  head_m;

    tbaq_fifo #(
        .WIDTH (HEADER_WIDTH),
        .DEPTH (HEADER_DEPTH)
    ) u_header_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (hdr_valid),
        .push_data ({hdr_index, hdr_budget, hdr_k, hdr_bits, hdr_real_segs, hdr_flushed, hdr_frame_err, hdr_m}),
        .pop       (header_pop),
        .head_data (header_head),
        .not_empty (header_not_empty),
        .count     (header_count)
    );

    assign {head_index, head_budget, head_k, head_bits, head_real_segs, head_flushed, head_frame_err, head_m} = header_head;

    // ==================================================================
    // Field alignment
    // ==================================================================

    // Stage A holds the coefficient's fields left-aligned in 32 bits
    logic        accept;
    logic        field_valid;
    logic [31:0] field_bits;
    logic [5:0]  field_length;
    logic        field_first;
    logic        field_last;
    logic [15:0] code_i_spread;
    logic [15:0] code_q_spread;
    logic [15:0] code_pair;

    assign accept = in_valid & in_ready;

    always_comb begin
        code_i_spread = 16'({in_code_i, 16'd0} >> in_bits);
        code_q_spread = 16'({in_code_q, 16'd0} >> {in_bits, 1'b0});
        code_pair     = code_i_spread | code_q_spread;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_valid <= 1'b0;
        end else if (clear) begin
            field_valid <= 1'b0;
        end else begin
            field_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            field_bits   <= in_seg0 ? {in_map, code_pair} : {code_pair, 16'd0};
            field_length <= {1'b0, in_bits, 1'b0} + {1'b0, in_seg0, 4'd0};
            field_first  <= in_first;
            field_last   <= in_last;
        end
    end

    // ==================================================================
    // Bit packing
    // ==================================================================

    // The residue keeps the unsent bits at its top. A block's bit count is
    // 4096 + 32 times its bit counts, so the residue is empty at every block end.
    logic [31:0] residue;
    logic [4:0]  residue_length;
    logic [63:0] merged;
    logic [5:0]  merged_length;
    logic        word_done;
    logic [11:0] word_number;
    logic [11:0] word_number_next;
    logic [11:0] words_after;
    logic [11:0] block_last_word;
    logic [11:0] head_last_word;
    logic [11:0] block_last_word_now;
    logic [CODE_WIDTH-1:0] code_word;

    assign merged        = {residue, 32'd0} | ({field_bits, 32'd0} >> residue_length);
    assign merged_length = {1'b0, residue_length} + field_length;
    assign word_done     = field_valid & merged_length[5];

    // A block holds ceil((4096 + B) / 32) code words. The count is taken from
    // the head one cycle late, which is safe because a header arrives at least
    // one buffer read and the quantizer's latency ahead of its first coefficient.
    always_ff @(posedge clk) begin
        head_last_word <= 12'd127 + head_bits[16:5] + {11'd0, |head_bits[4:0]};
    end

    assign block_last_word_now = field_first ? head_last_word : block_last_word;
    assign word_number_next    = field_first ? 12'd0 : word_number;
    assign words_after         = word_done ? word_number_next + 12'd1 : word_number_next;

    // Code FIFO entry: last, first, data
    assign code_word = {(word_number_next == block_last_word_now), (word_number_next == 12'd0), merged[63:32]};

    // The residue is reset because its unused low bits must read as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue        <= '0;
            residue_length <= '0;
            word_number    <= '0;
        end else if (clear) begin
            residue        <= '0;
            residue_length <= '0;
            word_number    <= '0;
        end else if (field_valid) begin
            residue        <= word_done ? merged[31:0] : merged[63:32];
            residue_length <= merged_length[4:0];
            word_number    <= words_after;
        end
    end

    always_ff @(posedge clk) begin
        if (field_valid) begin
            block_last_word <= block_last_word_now;
        end
    end

    // ==================================================================
    // Code FIFO
    // ==================================================================

    logic [CODE_WIDTH-1:0] code_head;
    logic                  code_not_empty;
    logic [3:0]            code_count;
    logic                  code_pop;
    logic [4:0]            occupancy_next;

    tbaq_fifo #(
        .WIDTH (CODE_WIDTH),
        .DEPTH (CODE_DEPTH)
    ) u_code_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear),
        .push      (word_done),
        .push_data (code_word),
        .pop       (code_pop),
        .head_data (code_head),
        .not_empty (code_not_empty),
        .count     (code_count)
    );

    // Back-pressure is registered. Each coefficient adds at most one word, so
    // ready stays high while the stored words and stage A leave room for one more.
    assign occupancy_next = {1'b0, code_count} + {4'd0, word_done} - {4'd0, code_pop} + {4'd0, accept};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else if (clear) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= (occupancy_next <= READY_LIMIT);
        end
    end

    // ==================================================================
    // Output register
    // ==================================================================

    // A block's four header words go out ahead of its first code word, straight
    // from the queue head, so they never take a place in the code FIFO.
    logic        output_load;
    logic        header_due;
    logic        header_sent;
    logic [1:0]  header_step;
    logic [31:0] header_word;

    assign output_load = ~code_valid | code_ready;
    assign header_due  = code_not_empty & code_head[32] & ~header_sent;
    assign header_pop  = output_load & header_due & (header_step == 2'd3);
    assign code_pop    = output_load & code_not_empty & ~header_due;

    always_comb begin
        case (header_step)
            2'd0:    header_word = {SYNC_WORD, head_index};
            2'd1:    header_word = {head_budget, 6'd0, head_k};
            2'd2:    header_word = {15'd0, head_bits};
            default: header_word = {16'd0, head_m, 1'b0, head_frame_err, head_flushed, head_real_segs};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid  <= 1'b0;
            code_last   <= 1'b0;
            header_sent <= 1'b0;
            header_step <= '0;
        end else if (clear) begin
            code_valid  <= 1'b0;
            code_last   <= 1'b0;
            header_sent <= 1'b0;
            header_step <= '0;
        end else if (output_load) begin
            code_valid <= code_not_empty;
            code_last  <= code_not_empty & ~header_due & code_head[33];
            if (header_due) begin
                header_step <= header_step + 2'd1;
                header_sent <= (header_step == 2'd3);
            end else if (code_not_empty) begin
                header_sent <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            code_data <= header_due ? header_word : code_head[31:0];
        end
    end

    // Block emitted one cycle after its last word is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_emitted <= 1'b0;
        end else if (clear) begin
            blk_emitted <= 1'b0;
        end else begin
            blk_emitted <= code_valid & code_ready & code_last;

            // Queue depth, header order and whole words at every block end
            assert (!(hdr_valid && header_count == 2'(HEADER_DEPTH)));
            assert (!(field_valid && field_first && !header_not_empty));
            assert (!(header_due && !header_not_empty));
            assert (!(field_valid && field_last && merged_length[4:0] != 5'd0));
            assert (!(field_valid && field_last && words_after != block_last_word_now + 12'd1));
        end
    end

endmodule
