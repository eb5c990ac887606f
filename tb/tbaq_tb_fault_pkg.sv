// ======================================================================
// tbaq_tb_fault_pkg.sv
// Faults injected into the SRAM models, and a read trace
// ======================================================================

package tbaq_tb_fault_pkg;

    // ------------------------------------------------------------------
    // Macro identities, in BIST macro order
    // ------------------------------------------------------------------

    localparam int MACRO_COUNT = 15;

    localparam string MACRO_NAMES [MACRO_COUNT] = '{
        "fft_d128", "fft_d64", "fft_d32",
        "power_0",  "power_1",
        "map_0",    "map_1",
        "buf_0", "buf_1", "buf_2", "buf_3", "buf_4", "buf_5", "buf_6", "buf_7"
    };

    // ------------------------------------------------------------------
    // Fault description
    // ------------------------------------------------------------------

    // kinds
    localparam int FAULT_NONE      = 0;
    localparam int FAULT_STUCK_0   = 1;
    localparam int FAULT_STUCK_1   = 2;
    localparam int FAULT_SHORT_AND = 3;
    localparam int FAULT_SHORT_OR  = 4;

    // ports
    localparam int PORT_A = 0;
    localparam int PORT_B = 1;

    // Line groups. LINES_ADDR_DIN shorts address line fault_bit to data input line fault_bit2.
    localparam int LINES_ADDR     = 0;
    localparam int LINES_DIN      = 1;
    localparam int LINES_DOUT     = 2;
    localparam int LINES_ADDR_DIN = 3;

    // One fault at a time. The macro is found by its number, -1 for none.
    int fault_macro = -1;
    int fault_port  = PORT_A;
    int fault_lines = LINES_ADDR;
    int fault_kind  = FAULT_NONE;
    int fault_bit   = 0;
    int fault_bit2  = 0;

    // Instances seen, by macro number, filled in by the models at time 0
    int macro_instances [MACRO_COUNT];

    // Read addresses of one macro port, in order, while trace_macro names it
    int       trace_macro = -1;
    int       trace_port  = PORT_A;
    int       trace_addresses [$];
    bit [8:0] pin_address [MACRO_COUNT][2];

    // ------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // Macro number of an instance path, -1 when it names none
    function automatic int macro_number(string path);
        string lower;
        lower = path.tolower();
        for (int m = 0; m < MACRO_COUNT; m++) begin
            if (contains(lower, MACRO_NAMES[m]))
                return m;
        end
        return -1;
    endfunction

    function automatic int register_instance(string path);
        int number;
        number = macro_number(path);
        if (number >= 0)
            macro_instances[number]++;
        return number;
    endfunction

    function automatic void clear_fault();
        fault_macro = -1;
        fault_kind  = FAULT_NONE;
    endfunction

    function automatic void start_trace(int macro, int port);
        trace_macro = macro;
        trace_port  = port;
        trace_addresses.delete();
    endfunction

    function automatic void stop_trace();
        trace_macro = -1;
    endfunction

    function automatic void set_fault(int macro, int port, int lines, int kind, int bit_index, int bit_index2 = 0);
        fault_macro = macro;
        fault_port  = port;
        fault_lines = lines;
        fault_kind  = kind;
        fault_bit   = bit_index;
        fault_bit2  = bit_index2;
    endfunction

    // The value seen beyond the faulty lines
    function automatic logic [63:0] apply(int macro, int port, int lines, logic [63:0] value);
        logic [63:0] result;
        logic        joined;
        result = value;

        // The models pass every read through the output lines, just after the
        // address of the same access has passed apply_input
        if (lines == LINES_DOUT && macro >= 0 && macro == trace_macro && port == trace_port)
            trace_addresses.push_back(int'(pin_address[macro][port]));

        if (fault_kind == FAULT_NONE || macro != fault_macro || port != fault_port || lines != fault_lines)
            return result;
        case (fault_kind)
            FAULT_STUCK_0: begin
                result[fault_bit] = 1'b0;
            end
            FAULT_STUCK_1: begin
                result[fault_bit] = 1'b1;
            end
            FAULT_SHORT_AND: begin
                joined = value[fault_bit] & value[fault_bit2];
                result[fault_bit]  = joined;
                result[fault_bit2] = joined;
            end
            FAULT_SHORT_OR: begin
                joined = value[fault_bit] | value[fault_bit2];
                result[fault_bit]  = joined;
                result[fault_bit2] = joined;
            end
            default: begin
            end
        endcase
        return result;
    endfunction

    // Address and data input after the faulty lines, as {address, data}
    function automatic logic [72:0] apply_input(int macro, int port, logic [8:0] address, logic [63:0] data);
        logic [63:0] address_out;
        logic [63:0] data_out;
        logic        joined;
        address_out = apply(macro, port, LINES_ADDR, {55'd0, address});
        data_out    = apply(macro, port, LINES_DIN, data);
        if (macro == fault_macro && port == fault_port && fault_lines == LINES_ADDR_DIN
            && (fault_kind == FAULT_SHORT_AND || fault_kind == FAULT_SHORT_OR)) begin
            if (fault_kind == FAULT_SHORT_AND)
                joined = address_out[fault_bit] & data_out[fault_bit2];
            else
                joined = address_out[fault_bit] | data_out[fault_bit2];
            address_out[fault_bit] = joined;
            data_out[fault_bit2]   = joined;
        end
        if (macro >= 0 && macro < MACRO_COUNT)
            pin_address[macro][port] = address_out[8:0];
        return {address_out[8:0], data_out};
    endfunction

endpackage
