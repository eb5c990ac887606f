// ======================================================================
// tbaq_ahb_slave.sv
// AHB-Lite slave and fabric-side registers
// ======================================================================

module tbaq_ahb_slave
    import tbaq_ahb_pkg::*;
(
    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,
    output logic        irq,

    // Core state seen through its synchronizer
    input  logic        core_ready,

    // Configuration copy to the core
    output config_t     copy_data,
    output logic        copy_send,
    input  logic        copy_idle,

    // Status snapshot from the core
    input  status_t     snapshot,
    input  logic        snapshot_valid
);

    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;
    localparam logic [2:0] SIZE_WORD    = 3'b010;

    logic        address_phase;
    logic        transfer_ok;
    logic        data_write;
    logic        data_read;
    logic [9:0]  data_address;
    logic        write_control;
    logic        write_budget;
    logic        write_line_length;
    logic        write_irq_enable;
    logic        write_irq_status;
    logic        enable;
    logic        flush_pending;
    logic        copy_pending;
    logic [16:0] budget;
    logic [15:0] line_length;
    logic [16:0] budget_written;
    logic [2:0]  irq_enable;
    logic [2:0]  irq_status;
    logic [2:0]  irq_events;
    logic        framing_error;
    logic [31:0] read_value;

    // ==================================================================
    // Transfer control
    // ==================================================================

    assign address_phase = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
    assign transfer_ok   = hsize == SIZE_WORD && haddr[1:0] == 2'b00;

    // address phase to data phase
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_write   <= 1'b0;
            data_read    <= 1'b0;
            data_address <= '0;
        end else begin
            data_write <= address_phase && transfer_ok && hwrite;
            data_read  <= address_phase && transfer_ok && !hwrite;
            if (address_phase) begin
                data_address <= haddr[11:2];
            end
        end
    end

    // Two-cycle ERROR response
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (address_phase && !transfer_ok) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
        end else if (!hreadyout) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b1;
        end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end
    end

    // ==================================================================
    // Register writes
    // ==================================================================

    assign write_control     = data_write && data_address == ADDR_CONTROL;
    assign write_budget      = data_write && data_address == ADDR_BUDGET;
    assign write_line_length = data_write && data_address == ADDR_LINE_LENGTH;
    assign write_irq_enable  = data_write && data_address == ADDR_IRQ_ENABLE;
    assign write_irq_status  = data_write && data_address == ADDR_IRQ_STATUS;

    // budget saturation
    assign budget_written = (hwdata > 32'd65536) ? BUDGET_MAX : hwdata[16:0];

    // settings
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            enable      <= 1'b0;
            budget      <= BUDGET_MAX;
            line_length <= LINE_LENGTH_RESET;
            irq_enable  <= 3'b000;
        end else begin
            if (write_control) begin
                enable <= hwdata[0];
            end
            if (write_budget) begin
                budget <= budget_written;
            end
            if (write_line_length) begin
                line_length <= hwdata[15:0];
            end
            if (write_irq_enable) begin
                irq_enable <= hwdata[2:0];
            end
        end
    end

    // ==================================================================
    // Configuration copy
    // ==================================================================

    // A copy is owed after every settings write and whenever a snapshot
    // shows that the core holds none. Writes made while a copy is in flight
    // go out together in the next copy, and so do their flushes.
    assign copy_send = copy_pending && copy_idle;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            copy_pending  <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            copy_pending <= (copy_pending && !copy_send)
                         || write_control
                         || write_budget
                         || write_line_length
                         || (snapshot_valid && !snapshot.configured);

            // A flush written while the core is in reset is dropped
            flush_pending <= core_ready
                          && ((flush_pending && !copy_send) || (write_control && hwdata[1]));
        end
    end

    assign copy_data.enable      = enable;
    assign copy_data.flush       = flush_pending;
    assign copy_data.budget      = budget;
    assign copy_data.line_length = line_length;

    // ==================================================================
    // Events and interrupt
    // ==================================================================

    assign irq_events = snapshot_valid ? {snapshot.flush_done, snapshot.framing_error, snapshot.block_done} : 3'b000;

    // An event sets its bit even in the cycle of a clearing write
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq_status    <= 3'b000;
            framing_error <= 1'b0;
            irq           <= 1'b0;
        end else begin
            irq_status    <= (irq_status & ~(write_irq_status ? hwdata[2:0] : 3'b000)) | irq_events;
            framing_error <= (framing_error && !(write_control && hwdata[2])) || irq_events[1];
            irq           <= |(irq_status & irq_enable);
        end
    end

    // ==================================================================
    // Read data
    // ==================================================================

    // Selected in the data phase from registers only
    always_comb begin
        case (data_address)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_CONTROL:     read_value = {31'd0, snapshot.enable};
            ADDR_BUDGET:      read_value = {15'd0, snapshot.budget};
            ADDR_LINE_LENGTH: read_value = {16'd0, snapshot.line_length};
            ADDR_STATUS:      read_value = {26'd0,
                                            snapshot.bist_active,
                                            framing_error,
                                            snapshot.busy,
                                            snapshot.flushing,
                                            snapshot.configured,
                                            snapshot.enable};
            ADDR_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
            ADDR_IRQ_STATUS:  read_value = {29'd0, irq_status};
            ADDR_BLOCK_COUNT: read_value = snapshot.block_count;
            ADDR_WATER_LEVEL: read_value = {8'd0, snapshot.water_m, 7'd0, snapshot.water_k};
            ADDR_BITS_USED:   read_value = {15'd0, snapshot.bits_used};
            default:          read_value = 32'd0;
        endcase
    end

    assign hrdata = data_read ? read_value : 32'd0;

endmodule
