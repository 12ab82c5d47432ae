// ============================================================================
// vfa_pkg.sv
// Vihren-FA constants and helper functions
// ============================================================================

package vfa_pkg;

  // --------------------------------------------------------------------------
  // Frame geometry
  // --------------------------------------------------------------------------
  localparam int WORD_BITS     = 512;
  localparam int LANE_BITS     = 256;
  localparam int BLOCK_BITS    = 257;
  localparam int ENTRY_BITS    = 514;
  localparam int ROW_WORDS     = 108;
  localparam int TRAINING_ROWS = 39;
  localparam int BLOCK_WORDS   = 6;
  localparam int PAIR_STEPS    = 12;
  localparam int PAIRS         = 9;

  // --------------------------------------------------------------------------
  // Corner-turn rotation
  // --------------------------------------------------------------------------
  localparam int PIECE_BITS    = 128;
  localparam int PIECES        = WORD_BITS / PIECE_BITS;
  localparam int HALF_PIECES   = PIECES / 2;
  localparam int ROTATE_BITS   = 3;
  localparam int SLICE_BITS    = 64;
  localparam int WORD_SLICES   = WORD_BITS / SLICE_BITS;

  // --------------------------------------------------------------------------
  // Writer and reader limits
  // --------------------------------------------------------------------------
  localparam int LEAD_MAX      = 116;
  localparam int LEAD_DEADLINE = 115;
  localparam int QUEUE_DEPTH   = 8;

  // --------------------------------------------------------------------------
  // Elastic FIFO
  // --------------------------------------------------------------------------
  localparam int FIFO_DEPTH        = 64;
  localparam int START_LEVEL_RESET = 24;
  localparam int START_LEVEL_MAX   = 24;
  localparam int HOST_TIMEOUT      = 16;

  // The writer starts row 0 with this many entries above START_LEVEL, which
  // shortens the wait of the first reads for ofec_ready.
  localparam int FIRST_WORD_MARGIN = 8;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_START_LEVEL     = 12'h00C;
  localparam logic [11:0] ADDR_FIFO_LEVEL      = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h018;
  localparam logic [11:0] ADDR_OH0             = 12'h020;
  localparam logic [11:0] ADDR_OH1             = 12'h024;
  localparam logic [11:0] ADDR_OH2             = 12'h028;
  localparam logic [11:0] ADDR_OH3             = 12'h02C;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT  = 12'h030;
  localparam logic [11:0] ADDR_UNDERFLOW_COUNT = 12'h034;
  localparam logic [11:0] ADDR_UNDERRUN_COUNT  = 12'h038;

  localparam logic [31:0] ID_VALUE             = 32'h5646_0001;

  // IRQ_STATUS bits
  localparam int IRQ_OVERFLOW  = 0;
  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_UNDERRUN  = 2;
  localparam int IRQ_LINE_DOWN = 3;

  // --------------------------------------------------------------------------
  // Fixed words
  // --------------------------------------------------------------------------
  localparam logic [63:0] ALIGN_PIECE = 64'hF6F6_F628_2828_2800;

  function automatic logic [WORD_BITS-1:0] align_word();
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < 8; k++) begin
      word[64*k +: 64] = ALIGN_PIECE + 64'(k);
    end
    return word;
  endfunction

  localparam logic [WORD_BITS-1:0] ALIGN_WORD = align_word();

  localparam logic [255:0] ERROR_PATTERN = {32{8'h1E}};
  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {ERROR_PATTERN[251:0], 5'b00000};
  localparam logic [ENTRY_BITS-1:0] ERROR_ENTRY = {ERROR_BLOCK, ERROR_BLOCK};

  // --------------------------------------------------------------------------
  // Scrambler key stream
  // --------------------------------------------------------------------------
  // Row n gives key bit s(512 w + n) as a parity over the 16-bit state
  // s(512 w) to s(512 w + 15). Rows 512 to 527 give the state of the
  // following word. The taps are those of x^16 + x^12 + x^3 + x + 1, that is
  // s(n-4), s(n-13), s(n-15) and s(n-16); the specification's printed
  // recurrence takes s(n-1) for s(n-15) and would repeat every 51 bits.
  function automatic logic [15:0] key_row(input int n);
    logic [255:0] history;
    logic [15:0]  row;
    for (int k = 0; k < 16; k++) begin
      history[16*k +: 16] = 16'(1) << k;
    end
    row = history[16*(n % 16) +: 16];
    for (int m = 16; m <= n; m++) begin
      row     = history[15:0] ^ history[31:16] ^ history[63:48] ^ history[207:192];
      history = {row, history[255:16]};
    end
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // Gray code
  // --------------------------------------------------------------------------
  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [15:0] count_add(input logic [15:0] count, input logic [15:0] add);
    logic [16:0] sum;
    sum = {1'b0, count} + {1'b0, add};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endpackage
