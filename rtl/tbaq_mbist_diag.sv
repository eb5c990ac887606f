// ======================================================================
// tbaq_mbist_diag.sv
// Read compare, line diagnosis and line map
// ======================================================================

module tbaq_mbist_diag
    import tbaq_mbist_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic [1:0]   kind,
    input  logic [3:0]   macro,

    // read issued on the BIST bus this cycle
    input  logic         read_valid,
    input  logic         read_port_b,
    input  logic [2:0]   read_step,
    input  logic [6:0]   read_index,
    input  logic         read_value,
    input  logic [2:0]   read_pass,
    input  logic         read_pass_end,

    // regional read-data registers and their port selects
    output logic [14:0]  gather_select_a,
    output logic [4:0]   gather_select_b,
    input  logic [207:0] bist_gather,

    output logic         macro_error,
    output logic         march_error_a,
    output logic         march_error_b,
    output logic         cross_error,
    output logic [145:0] map_a,
    output logic [145:0] map_b
);

    // ------------------------------------------------------------------
    // Read tag pipeline to the capture flops
    // ------------------------------------------------------------------

    localparam int TAG_WIDTH = 17;

    logic [TAG_WIDTH-1:0] tag0;
    logic [TAG_WIDTH-1:0] tag1;
    logic [TAG_WIDTH-1:0] tag2;

    assign tag0 = {read_valid, read_port_b, read_step, read_index, read_value, read_pass, read_pass_end};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= '0;
            tag2 <= '0;
        end else begin
            tag1 <= tag0;
            tag2 <= tag1;
        end
    end

    // ------------------------------------------------------------------
    // Port select and expected word
    // ------------------------------------------------------------------

    logic        valid1;
    logic        port_b1;
    logic        valid2;
    logic        port_b2;
    logic [2:0]  step2;
    logic [6:0]  index2;
    logic        value2;
    logic [2:0]  pass2;
    logic        pass_end2;
    logic [14:0] macro_bit;
    logic [63:0] pattern_expected;
    logic        unused_pattern_write;
    logic [8:0]  unused_pattern_addr;
    logic [63:0] unused_pattern_data;

    assign valid1    = tag1[TAG_WIDTH-1];
    assign port_b1   = tag1[TAG_WIDTH-2];
    assign macro_bit = 15'd1 << macro;

    assign {valid2, port_b2, step2, index2, value2, pass2, pass_end2} = tag2;

    // The regional registers load the selected port while tag2 is current,
    // in place of one central read-data register, so that each region
    // returns one word instead of every macro's word. A select is high only
    // for a read in flight, so the regions stay quiet in operation.
    logic [4:0] region_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_select_a <= '0;
            gather_select_b <= '0;
            region_select   <= '0;
        end else begin
            gather_select_a <= (valid1 && !port_b1) ? macro_bit : 15'd0;
            gather_select_b <= (valid1 && port_b1) ? macro_bit[4:0] : 5'd0;
            region_select   <= {|macro_bit[14:11], |macro_bit[10:7], |macro_bit[6:5], |macro_bit[4:3], |macro_bit[2:0]};
        end
    end

    // No port is selected without a read in flight
    assert property (@(posedge clk) disable iff (!rst_n) valid2 || ((gather_select_a == '0) && (gather_select_b == '0)));

    tbaq_mbist_pattern u_pattern (
        .kind     (kind),
        .step     (step2),
        .index    (index2),
        .write    (unused_pattern_write),
        .addr     (unused_pattern_addr),
        .data     (unused_pattern_data),
        .expected (pattern_expected)
    );

    logic        valid3;
    logic        port_b3;
    logic [2:0]  step3;
    logic [6:0]  index3;
    logic [2:0]  pass3;
    logic        pass_end3;
    logic [63:0] rdata3;
    logic [63:0] expected3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3    <= 1'b0;
            port_b3   <= 1'b0;
            step3     <= STEP_1;
            index3    <= 7'd0;
            pass3     <= PASS_SELF_A;
            pass_end3 <= 1'b0;
        end else begin
            valid3    <= valid2;
            port_b3   <= port_b2;
            step3     <= step2;
            index3    <= index2;
            pass3     <= pass2;
            pass_end3 <= pass_end2;
        end
    end

    always_ff @(posedge clk) begin
        expected3 <= (step2 == STEP_MARCH) ? {64{value2}} : pattern_expected;
    end

    // Only the region of the macro under test is read, so that a fault in
    // another region's register cannot be charged to this macro.
    // Regions: FFT, power, maps, buffer half 0, buffer half 1.
    assign rdata3 = ({32'd0, bist_gather[31:0]}    & {64{region_select[0]}})
                  | ({32'd0, bist_gather[63:32]}   & {64{region_select[1]}})
                  | ({48'd0, bist_gather[79:64]}   & {64{region_select[2]}})
                  | (bist_gather[143:80]           & {64{region_select[3]}})
                  | (bist_gather[207:144]          & {64{region_select[4]}});

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------

    logic [63:0] data_mask;
    logic [63:0] error;
    logic        any_error;

    always_comb begin
        case (kind)
            KIND_TWO_PORT: data_mask = {32'd0, {32{1'b1}}};
            KIND_MAP:      data_mask = {48'd0, {16{1'b1}}};
            default:       data_mask = '1;
        endcase
    end

    assign error     = (rdata3 ^ expected3) & data_mask;
    assign any_error = valid3 && (|error);

    // step 3 word decode
    logic [7:0] byte_used;
    logic [7:0] byte_equal;
    logic       is_step3_word;
    logic [3:0] word_index;

    always_comb begin
        case (kind)
            KIND_TWO_PORT: byte_used = 8'h0F;
            KIND_MAP:      byte_used = 8'h03;
            default:       byte_used = 8'hFF;
        endcase
        for (int j = 0; j < 8; j++) begin
            byte_equal[j] = (rdata3[8*j +: 8] == rdata3[7:0]);
        end
    end

    assign word_index    = rdata3[3:0];
    assign is_step3_word = (rdata3[7:4] == ~rdata3[3:0]) && (&(byte_equal | ~byte_used));

    // ------------------------------------------------------------------
    // Diagnosis of one port
    // ------------------------------------------------------------------

    logic        self3;
    logic        cross3;
    logic [3:0]  line_k3;
    logic [3:0]  line_b3;
    logic [5:0]  line_i3;
    logic [63:0] line_i_bit;
    logic [3:0]  addr_count;

    assign self3      = valid3 && ((pass3 == PASS_SELF_A) || (pass3 == PASS_SELF_B));
    assign cross3     = valid3 && (pass3 == PASS_CROSS);
    assign line_k3    = index3[4:1];
    assign line_b3    = index3[3:0];
    assign line_i3    = index3[6:1];
    assign line_i_bit = 64'd1 << line_i3;
    assign addr_count = (kind == KIND_BUF) ? 4'd9 : 4'd8;

    // step 1 reads, 2b and 3 results per line
    logic [63:0] read_one;
    logic [63:0] zero_in_1_2;
    logic [63:0] zero_in_1_3;
    logic [63:0] data_short;
    logic [63:0] cross_lines;
    logic [8:0]  addr_short_2;
    logic [8:0]  addr_stuck_3;
    logic [8:0]  addr_short_3;
    logic        data_error;

    logic [63:0] stuck_lines;
    logic [63:0] addr_data_lines;
    logic [63:0] short_other;
    logic        short_seen;

    assign stuck_lines     = zero_in_1_3 | read_one;
    assign addr_data_lines = zero_in_1_2 & ~stuck_lines;
    assign short_other     = error & ~stuck_lines & ~addr_data_lines & ~line_i_bit;
    assign short_seen      = (|short_other) && !(|(line_i_bit & stuck_lines));

    logic step1_read;
    logic step2a_read;
    logic step2b_read;
    logic step3a_read;
    logic step3b_read;

    assign step1_read  = (step3 == STEP_1)  && index3[0];
    assign step2a_read = (step3 == STEP_2A) && index3[0];
    assign step2b_read = (step3 == STEP_2B) && index3[0];
    assign step3a_read = (step3 == STEP_3A) && index3[0];
    assign step3b_read = (step3 == STEP_3B);

    // partner of a step 3b short, from the word it returned
    logic       partner_valid;
    logic [3:0] partner;

    assign partner       = word_index - 4'd1;
    assign partner_valid = is_step3_word && (word_index != 4'd0) && (partner < addr_count) && (partner != line_b3);

    // finalize after the pass's last read has been compared
    logic       finalize;
    logic [2:0] finalize_pass;

    always_ff @(posedge clk) begin
        if (clear || finalize) begin
            read_one     <= '0;
            zero_in_1_2  <= '0;
            zero_in_1_3  <= '0;
            data_short   <= '0;
            cross_lines  <= '0;
            addr_short_2 <= '0;
            addr_stuck_3 <= '0;
            addr_short_3 <= '0;
            data_error   <= 1'b0;
        end else begin
            if (self3 && step1_read && (index3[2:1] == 2'd0)) begin
                read_one <= read_one | error;
            end
            if (self3 && step1_read && (index3[2:1] == 2'd1)) begin
                zero_in_1_2 <= zero_in_1_2 | error;
            end
            if (self3 && step1_read && (index3[2:1] == 2'd2)) begin
                zero_in_1_3 <= zero_in_1_3 | error;
            end
            if (self3 && step2a_read && (|(error & addr_data_lines))) begin
                addr_short_2[line_k3] <= 1'b1;
            end
            if (self3 && step2b_read && short_seen) begin
                data_short <= data_short | short_other | line_i_bit;
            end
            if (self3 && (step1_read || step2a_read || step2b_read) && any_error) begin
                data_error <= 1'b1;
            end
            if (self3 && step3a_read && is_step3_word && (word_index == line_k3 + 4'd1)) begin
                addr_stuck_3[line_k3] <= 1'b1;
            end
            if (self3 && step3b_read && any_error) begin
                addr_short_3[line_b3] <= 1'b1;
                if (partner_valid) begin
                    addr_short_3[partner] <= 1'b1;
                end
            end
            if (cross3) begin
                cross_lines <= cross_lines | error;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finalize      <= 1'b0;
            finalize_pass <= PASS_SELF_A;
        end else begin
            finalize      <= valid3 && pass_end3;
            finalize_pass <= pass3;
        end
    end

    // ------------------------------------------------------------------
    // Line codes of the finished pass
    // ------------------------------------------------------------------

    logic [127:0] data_codes;
    logic [17:0]  addr_codes;
    logic         use_step3;
    logic [8:0]   addr_short;
    logic [8:0]   addr_stuck;

    assign use_step3  = !data_error;
    assign addr_short = addr_short_2 | (use_step3 ? addr_short_3 : 9'd0);
    assign addr_stuck = use_step3 ? addr_stuck_3 : 9'd0;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            logic stuck0;
            logic stuck1;
            logic shorted;
            stuck0  = zero_in_1_3[i];
            stuck1  = read_one[i] && !zero_in_1_3[i];
            shorted = !stuck0 && !stuck1 && (zero_in_1_2[i] || data_short[i]);
            data_codes[2*i +: 2] = {stuck1 || shorted, stuck0 || shorted};
        end
        for (int k = 0; k < 9; k++) begin
            addr_codes[2*k +: 2] = {addr_short[k], addr_short[k] || addr_stuck[k]};
        end
    end

    // ------------------------------------------------------------------
    // Line map
    // ------------------------------------------------------------------

    // A port's own pass leaves each two-port data line's code in its DIN
    // field, and the cross-port pass then moves it to DOUT where it did
    // not see the line fail.
    always_ff @(posedge clk) begin
        if (clear) begin
            map_a <= '0;
            map_b <= '0;
        end else if (finalize) begin
            case (finalize_pass)
                PASS_SELF_A: begin
                    map_a <= {data_codes, addr_codes};
                end
                PASS_SELF_B: begin
                    map_b <= {data_codes, addr_codes};
                end
                default: begin
                    for (int i = 0; i < 32; i++) begin
                        map_a[18 + 2*i +: 2] <= cross_lines[i] ? map_a[18 + 2*i +: 2] : 2'b00;
                        map_a[82 + 2*i +: 2] <= cross_lines[i] ? 2'b00 : map_a[18 + 2*i +: 2];
                        map_b[18 + 2*i +: 2] <= cross_lines[i] ? 2'b00 : map_b[18 + 2*i +: 2];
                        map_b[82 + 2*i +: 2] <= cross_lines[i] ? map_b[18 + 2*i +: 2] : 2'b00;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_error   <= 1'b0;
            march_error_a <= 1'b0;
            march_error_b <= 1'b0;
            cross_error   <= 1'b0;
        end else if (clear) begin
            macro_error   <= 1'b0;
            march_error_a <= 1'b0;
            march_error_b <= 1'b0;
            cross_error   <= 1'b0;
        end else if (any_error) begin
            macro_error <= 1'b1;
            if (step3 == STEP_MARCH) begin
                march_error_a <= march_error_a || !port_b3;
                march_error_b <= march_error_b || port_b3;
            end
            if (pass3 == PASS_CROSS) begin
                cross_error <= 1'b1;
            end
        end
    end

endmodule
