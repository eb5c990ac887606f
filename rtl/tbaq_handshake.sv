// ======================================================================
// tbaq_handshake.sv
// Toggle handshake with held data between two clocks
// ======================================================================

module tbaq_handshake #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    // Source domain
    input  logic             src_clk,
    input  logic             src_rst_n,
    input  logic             src_abort,
    input  logic             src_send,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_idle,

    // Destination domain
    input  logic             dst_clk,
    input  logic             dst_rst_n,
    input  logic             dst_clear,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_valid
);

    logic             request;
    logic             acknowledge_sync;
    logic             held_valid;
    logic [WIDTH-1:0] held_data;
    logic             send;
    logic             request_sync;
    logic             acknowledge;
    logic             load;
    logic             loaded;
    logic             loaded_valid;

    // ------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------

    assign src_idle = (request == acknowledge_sync) && !src_abort;
    assign send     = src_send && src_idle;

    // While the destination is in reset the request returns to zero, which
    // is the value that the destination's own reset gives its acknowledge.
    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request    <= 1'b0;
            held_valid <= 1'b0;
        end else if (src_abort) begin
            request    <= 1'b0;
        end else if (send) begin
            request    <= !request;
            held_valid <= 1'b1;
        end
    end

    // Held data has no reset, so that a source reset never changes it while
    // the destination may be loading it. The held valid bit marks the toggle
    // caused by that reset as carrying nothing.
    always_ff @(posedge src_clk) begin
        if (send) begin
            held_data <= src_data;
        end
    end

    tbaq_sync u_acknowledge_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // ------------------------------------------------------------------
    // Destination
    // ------------------------------------------------------------------

    tbaq_sync u_request_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    assign load = request_sync ^ acknowledge;

    // Load the held data only on the synchronized toggle. The clear comes
    // through another synchronizer and may be seen a cycle before or after
    // the toggle, so load wins and the clear repeats every cycle, which
    // gives the same contents in either order.
    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            acknowledge  <= 1'b0;
            loaded       <= 1'b0;
            loaded_valid <= 1'b0;
            dst_data     <= RESET_VALUE;
        end else begin
            acknowledge <= request_sync;
            loaded      <= load;
            if (load) begin
                loaded_valid <= held_valid;
                dst_data     <= held_data;
            end else if (dst_clear) begin
                dst_data     <= RESET_VALUE;
            end
        end
    end

    assign dst_valid = loaded && loaded_valid;

endmodule
