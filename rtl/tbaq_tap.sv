// ======================================================================
// tbaq_tap.sv
// Test access port with BIST command and status
// ======================================================================

module tbaq_tap (
    input  logic         tck,
    input  logic         rst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    // BIST handshake, acknowledge and flags already synchronized to tck
    output logic         request,
    output logic [5:0]   command,
    input  logic         acknowledge,
    input  logic         busy,
    input  logic         done,

    // BIST results, held while done is high
    input  logic [3:0]   result_macro,
    input  logic [14:0]  result_pass,
    input  logic [3:0]   result_flags,
    input  logic [145:0] result_map_a,
    input  logic [145:0] result_map_b
);

    // ------------------------------------------------------------------
    // Instruction and register sizes
    // ------------------------------------------------------------------

    localparam logic [3:0]  IR_IDCODE       = 4'b0010;
    localparam logic [3:0]  IR_MBIST_CMD    = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;

    localparam logic [31:0] IDCODE          = 32'h17BA_A001;

    localparam int          DR_WIDTH        = 324;

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------

    logic test_logic_reset;
    logic capture_ir;
    logic shift_ir;
    logic update_ir;
    logic capture_dr;
    logic shift_dr;
    logic update_dr;

    tbaq_tap_fsm u_fsm (
        .tck              (tck),
        .rst_n            (rst_n),
        .tms              (tms),
        .test_logic_reset (test_logic_reset),
        .capture_ir       (capture_ir),
        .shift_ir         (shift_ir),
        .update_ir        (update_ir),
        .capture_dr       (capture_dr),
        .shift_dr         (shift_dr),
        .update_dr        (update_dr)
    );

    // ------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] ir;

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= IR_CAPTURE;
            ir       <= IR_IDCODE;
        end else begin
            if (capture_ir) begin
                ir_shift <= IR_CAPTURE;
            end else if (shift_ir) begin
                ir_shift <= {tdi, ir_shift[3:1]};
            end

            if (test_logic_reset) begin
                ir <= IR_IDCODE;
            end else if (update_ir) begin
                ir <= ir_shift;
            end
        end
    end

    logic select_idcode;
    logic select_command;
    logic select_status;
    logic select_bypass;

    assign select_idcode  = (ir == IR_IDCODE);
    assign select_command = (ir == IR_MBIST_CMD);
    assign select_status  = (ir == IR_MBIST_STATUS);
    assign select_bypass  = !select_idcode && !select_command && !select_status;

    // ------------------------------------------------------------------
    // Command handshake
    // ------------------------------------------------------------------

    logic [5:0] command_loaded;
    logic       pending;
    logic       results_valid;

    assign pending       = request || acknowledge;
    assign results_valid = done && !pending;

    // ------------------------------------------------------------------
    // Data registers, one shift register for all
    // ------------------------------------------------------------------

    logic [DR_WIDTH-1:0] dr;
    logic [DR_WIDTH-1:0] dr_capture;
    logic [DR_WIDTH-1:0] dr_shifted;
    logic [DR_WIDTH-1:0] status;

    // results read as zero unless done and no command in flight
    assign status = {
        results_valid ? result_map_b : 146'd0,
        results_valid ? result_map_a : 146'd0,
        5'd0,
        results_valid ? result_flags : 4'd0,
        results_valid ? result_pass  : 15'd0,
        results_valid ? result_macro : 4'd0,
        1'b0,
        pending,
        results_valid,
        busy
    };

    always_comb begin
        dr_capture = '0;
        if (select_idcode) begin
            dr_capture[31:0] = IDCODE;
        end else if (select_command) begin
            dr_capture[6:0] = {pending, command_loaded};
        end else if (select_status) begin
            dr_capture = status;
        end
    end

    // tdi enters at the last bit of the selected register
    always_comb begin
        dr_shifted = {tdi, dr[DR_WIDTH-1:1]};
        if (select_bypass) begin
            dr_shifted[0] = tdi;
        end
        if (select_command) begin
            dr_shifted[6] = tdi;
        end
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end
    end

    always_ff @(posedge tck) begin
        if (capture_dr) begin
            dr <= dr_capture;
        end else if (shift_dr) begin
            dr <= dr_shifted;
        end
    end

    // ------------------------------------------------------------------
    // Command register and request
    // ------------------------------------------------------------------

    // A start of macro 15 alone names no macro, so its Update-DR is
    // ignored like one made while a handshake is pending
    logic command_runnable;
    logic command_update;
    logic command_start;

    assign command_runnable = dr[4] || (dr[3:0] != 4'd15);
    assign command_update   = update_dr && select_command && !pending && (!dr[6] || command_runnable);
    assign command_start    = command_update && dr[6];

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            command_loaded <= 6'd0;
            request        <= 1'b0;
        end else begin
            if (command_update) begin
                command_loaded <= dr[5:0];
            end
            if (command_start) begin
                request <= 1'b1;
            end else if (acknowledge) begin
                request <= 1'b0;
            end
        end
    end

    // The copy sent to the core has no reset. A TAP reset that falls while
    // the core is still synchronizing the request must not change the
    // command that the core may yet take.
    always_ff @(posedge tck) begin
        if (command_start) begin
            command <= dr[5:0];
        end
    end

    // ------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------

    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (shift_ir) begin
            tdo <= ir_shift[0];
        end else if (shift_dr) begin
            tdo <= dr[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
