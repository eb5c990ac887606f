// ======================================================================
// tbaq_pkg.sv
// Shared sizes and BIST macro numbering
// ======================================================================

package tbaq_pkg;

    // Segments and blocks
    localparam int SEG_LEN        = 256;
    localparam int SEGS_PER_BLOCK = 16;
    localparam int BLOCK_LEN      = 4096;
    localparam int DATA_WIDTH     = 12;

    // Allocator lanes, set from the first synthesis
    localparam int ALLOC_LANES    = 8;

    // Window from a block's last FFT output to its first buffer read
    localparam int WINDOW_CYCLES  = 768;

    // BIST macro numbers, also the bit order of the pass vector
    localparam int MACRO_COUNT    = 15;
    localparam int M_FFT_D128     = 0;
    localparam int M_FFT_D64      = 1;
    localparam int M_FFT_D32      = 2;
    localparam int M_POWER_0      = 3;
    localparam int M_POWER_1      = 4;
    localparam int M_MAP_0        = 5;
    localparam int M_MAP_1        = 6;
    localparam int M_BUF_0        = 7;

    // Header sync word
    localparam logic [15:0] SYNC_WORD = 16'hB10C;

endpackage
