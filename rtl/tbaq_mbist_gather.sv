// ======================================================================
// tbaq_mbist_gather.sv
// Regional BIST read-data register
// ======================================================================

module tbaq_mbist_gather #(
    parameter int PORTS = 1,
    parameter int WIDTH = 32
) (
    input  logic                   clk,
    input  logic [PORTS-1:0]       select,
    input  logic [PORTS*WIDTH-1:0] rdata,
    output logic [WIDTH-1:0]       gathered
);

    // At most one port in the block is selected, so an OR of the gated
    // ports is the selected port's word, and zero when none is selected.
    logic [WIDTH-1:0] combined;

    always_comb begin
        combined = '0;
        for (int port = 0; port < PORTS; port++) begin
            combined = combined | (rdata[WIDTH*port +: WIDTH] & {WIDTH{select[port]}});
        end
    end

    always_ff @(posedge clk) begin
        gathered <= combined;
    end

endmodule
