// ======================================================================
// tbaq_fifo.sv
// Register FIFO with head data and fill count
// ======================================================================

module tbaq_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     clear,

    input  logic                     push,
    input  logic [WIDTH-1:0]         push_data,
    input  logic                     pop,

    output logic [WIDTH-1:0]         head_data,
    output logic                     not_empty,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int PTR_WIDTH   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    localparam logic [PTR_WIDTH-1:0]   LAST_SLOT = PTR_WIDTH'(DEPTH - 1);
    localparam logic [PTR_WIDTH-1:0]   PTR_ONE   = PTR_WIDTH'(1);
    localparam logic [COUNT_WIDTH-1:0] COUNT_ONE = COUNT_WIDTH'(1);

    logic [WIDTH-1:0]     entry [DEPTH];
    logic [PTR_WIDTH-1:0] write_ptr;
    logic [PTR_WIDTH-1:0] read_ptr;

    // ------------------------------------------------------------------
    // Pointers and fill count
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else if (clear) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            if (push) begin
                write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + PTR_ONE;
            end
            if (pop) begin
                read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + PTR_ONE;
            end
            if (push && !pop) begin
                count <= count + COUNT_ONE;
            end else if (pop && !push) begin
                count <= count - COUNT_ONE;
            end

            // Overflow and underflow
            assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH)));
            assert (!(pop && count == '0));
        end
    end

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= push_data;
        end
    end

    assign head_data = entry[read_ptr];
    assign not_empty = (count != '0);

endmodule
