// ======================================================================
// tbaq_mbist_pattern.sv
// Interconnect test address and data patterns
// ======================================================================

module tbaq_mbist_pattern
    import tbaq_mbist_pkg::*;
(
    input  logic [1:0]  kind,
    input  logic [2:0]  step,
    input  logic [6:0]  index,
    output logic        write,
    output logic [8:0]  addr,
    output logic [63:0] data,
    output logic [63:0] expected
);

    logic [8:0]  addr_ones;
    logic [3:0]  line_k;
    logic [5:0]  line_i;
    logic [8:0]  addr_walk;
    logic [63:0] data_walk;
    logic [1:0]  pair;

    // Walking zeros
    assign addr_ones = (kind == KIND_BUF) ? 9'h1FF : 9'h0FF;
    assign line_k    = (step == STEP_3B) ? index[3:0] : index[4:1];
    assign line_i    = index[6:1];
    assign addr_walk = addr_ones & ~(9'd1 << line_k);
    assign data_walk = ~(64'd1 << line_i);
    assign pair      = index[2:1];

    // Operation by step
    always_comb begin
        write    = ~index[0];
        addr     = addr_ones;
        data     = '1;
        expected = '1;
        case (step)
            STEP_1: begin
                addr     = (pair == 2'd2) ? addr_ones : 9'd0;
                data     = (pair == 2'd0) ? 64'd0 : '1;
                expected = data;
            end
            STEP_2A: begin
                addr     = addr_walk;
            end
            STEP_2B: begin
                data     = data_walk;
                expected = data_walk;
            end
            STEP_3_BASE: begin
                write    = 1'b1;
                data     = step3_word(4'd0);
                expected = data;
            end
            STEP_3A: begin
                addr     = index[0] ? addr_ones : addr_walk;
                data     = step3_word(line_k + 4'd1);
                expected = index[0] ? step3_word(4'd0) : data;
            end
            STEP_3B: begin
                write    = 1'b0;
                addr     = addr_walk;
                data     = step3_word(line_k + 4'd1);
                expected = data;
            end
            default: begin
                write    = 1'b0;
                addr     = 9'd0;
                data     = 64'd0;
                expected = 64'd0;
            end
        endcase
    end

endmodule
