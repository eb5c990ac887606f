// ======================================================================
// tbaq_reset_sync.sv
// Reset synchronizer with asynchronous assert
// ======================================================================

module tbaq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Release in two flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan drives the reset directly from its port
    assign rst_out_n = test_mode ? rst_n : stage2;

endmodule
