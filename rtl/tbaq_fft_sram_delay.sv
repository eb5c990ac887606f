// ======================================================================
// tbaq_fft_sram_delay.sv
// Circular SRAM delay line with read-ahead queue
// ======================================================================

module tbaq_fft_sram_delay #(
    parameter int ADDR_WIDTH = 7
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        adv,
    input  logic [11:0] feed_re,
    input  logic [11:0] feed_im,
    output logic [11:0] delay_re,
    output logic [11:0] delay_im,

    // Macro ports through the wrapper
    output logic        write_en,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,
    output logic        read_en,
    output logic [7:0]  read_addr,
    input  logic [23:0] read_data
);

    // The queue holds reads issued ahead of the advances. A read is decided
    // in one cycle, issued from a register in the next, and lands in the
    // queue four cycles after the decision, so four entries keep one advance
    // a cycle going under any stall pattern. After reset the queue counts as
    // full of unwritten entries 0 to 3, which the delay line holds anyway.
    localparam int          QUEUE_DEPTH = 4;
    localparam logic [2:0]  QUEUE_FULL  = 3'(QUEUE_DEPTH);
    localparam int          PAD_WIDTH   = 8 - ADDR_WIDTH;

    // ------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------

    logic [ADDR_WIDTH-1:0] write_pointer_q;
    logic                  write_pending_q;
    logic [23:0]           write_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending_q <= 1'b0;
            write_pointer_q <= '0;
        end else if (clear) begin
            write_pending_q <= 1'b0;
            write_pointer_q <= '0;
        end else begin
            write_pending_q <= adv;
            if (write_pending_q) begin
                write_pointer_q <= write_pointer_q + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (adv) begin
            write_word_q <= {feed_re, feed_im};
        end
    end

    assign write_en   = write_pending_q;
    assign write_addr = {{PAD_WIDTH{1'b0}}, write_pointer_q};
    assign write_data = {8'd0, write_word_q};

    // ------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------

    logic [ADDR_WIDTH-1:0] read_pointer_q;
    logic [ADDR_WIDTH-1:0] read_addr_q;
    logic                  read_issue_q;
    logic [2:0]            credits_q;
    logic [2:0]            credits_left;
    logic                  issue;
    logic                  landing_1_q;
    logic                  landing_2_q;

    assign credits_left = credits_q - {2'd0, adv};
    assign issue        = credits_left != QUEUE_FULL;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits_q      <= QUEUE_FULL;
            read_pointer_q <= ADDR_WIDTH'(QUEUE_DEPTH);
            read_addr_q    <= '0;
            read_issue_q   <= 1'b0;
            landing_1_q    <= 1'b0;
            landing_2_q    <= 1'b0;
        end else if (clear) begin
            credits_q      <= QUEUE_FULL;
            read_pointer_q <= ADDR_WIDTH'(QUEUE_DEPTH);
            read_addr_q    <= '0;
            read_issue_q   <= 1'b0;
            landing_1_q    <= 1'b0;
            landing_2_q    <= 1'b0;
        end else begin
            credits_q    <= credits_left + {2'd0, issue};
            read_issue_q <= issue;
            landing_1_q  <= read_issue_q;
            landing_2_q  <= landing_1_q;
            if (issue) begin
                read_addr_q    <= read_pointer_q;
                read_pointer_q <= read_pointer_q + 1'b1;
            end
        end
    end

    assign read_en   = read_issue_q;
    assign read_addr = {{PAD_WIDTH{1'b0}}, read_addr_q};

    // ------------------------------------------------------------------
    // Read-ahead queue
    // ------------------------------------------------------------------

    logic [23:0] queue_q [QUEUE_DEPTH];
    logic [1:0]  head_q;
    logic [1:0]  tail_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= 2'd0;
            tail_q <= 2'd0;
        end else if (clear) begin
            head_q <= 2'd0;
            tail_q <= 2'd0;
        end else begin
            if (adv) begin
                head_q <= head_q + 2'd1;
            end
            if (landing_2_q) begin
                tail_q <= tail_q + 2'd1;
            end
        end
    end

    // Capture flop output lands here, never in front of the capture flop
    always_ff @(posedge clk) begin
        if (landing_2_q) begin
            queue_q[tail_q] <= read_data;
        end
    end

    assign delay_re = queue_q[head_q][23:12];
    assign delay_im = queue_q[head_q][11:0];

endmodule
