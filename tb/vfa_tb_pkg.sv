// ============================================================================
// vfa_tb_pkg.sv
// Frame format constants and functions for the testbench
// ============================================================================

`timescale 1ns/1ps

package vfa_tb_pkg;

  // ==========================================================================
  // Frame geometry
  // ==========================================================================

  localparam int ROW_WORDS               = 108;
  localparam int MULTIFRAME_ROWS         = 64;
  localparam int TRAINING_ROWS           = 39;
  localparam int BLOCK_WORDS             = 6;
  localparam int PAIR_STEPS              = 12;
  localparam int PIECE_BITS              = 128;
  localparam int BLOCK_BITS              = 257;
  localparam int ENTRY_BITS              = 514;
  localparam int MULTIFRAME_PAYLOAD_BITS = 3289600;
  localparam int MULTIFRAME_ENTRIES      = MULTIFRAME_PAYLOAD_BITS / ENTRY_BITS;

  localparam logic [63:0] ALIGN_BASE = 64'hF6F6_F628_2828_2800;

  typedef logic [511:0] word_t;
  typedef logic [513:0] entry_t;
  typedef logic [255:0] lane_t;
  typedef logic [256:0] block_t;

  typedef enum int {
    SLOT_ALIGN,
    SLOT_MULTIFRAME,
    SLOT_PILOT,
    SLOT_TRAINING,
    SLOT_PAYLOAD
  } slot_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int FIFO_ENTRIES            = 64;

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_START_LEVEL     = 12'h00C;
  localparam logic [11:0] REG_FIFO_LEVEL      = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h018;
  localparam logic [11:0] REG_OH0             = 12'h020;
  localparam logic [11:0] REG_OH1             = 12'h024;
  localparam logic [11:0] REG_OH2             = 12'h028;
  localparam logic [11:0] REG_OH3             = 12'h02C;
  localparam logic [11:0] REG_OVERFLOW_COUNT  = 12'h030;
  localparam logic [11:0] REG_UNDERFLOW_COUNT = 12'h034;
  localparam logic [11:0] REG_UNDERRUN_COUNT  = 12'h038;

  localparam logic [31:0] ID_VALUE            = 32'h5646_0001;
  localparam logic [31:0] START_LEVEL_RESET   = 32'h0000_0018;
  localparam logic [31:0] START_LEVEL_MAX     = 32'h0000_0018;

  localparam int STATUS_LINE_UP          = 0;
  localparam int STATUS_READY            = 1;
  localparam int STATUS_HOST_CLOCK       = 2;
  localparam int STATUS_UNDERFLOW_ACTIVE = 3;
  localparam int STATUS_OVERFLOW_ACTIVE  = 4;

  localparam int IRQ_OVERFLOW  = 0;
  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_UNDERRUN  = 2;
  localparam int IRQ_LINE_DOWN = 3;

  // ==========================================================================
  // Row slots
  // ==========================================================================

  function automatic slot_t slot_of(input int word, input int row);
    if (word == 0)
      return SLOT_ALIGN;
    if (word == 1)
      return SLOT_MULTIFRAME;
    if (word == 18 || word == 36 || word == 54 || word == 72 || word == 90)
      return SLOT_PILOT;
    if (word == 107 && row < TRAINING_ROWS)
      return SLOT_TRAINING;
    return SLOT_PAYLOAD;
  endfunction

  function automatic word_t alignment_word();
    word_t word;
    for (int k = 0; k < 8; k++)
      word[64*k +: 64] = ALIGN_BASE + 64'(k);
    return word;
  endfunction

  // ==========================================================================
  // Error entry
  // ==========================================================================

  function automatic block_t error_block();
    block_t block;
    logic [7:0] pattern;
    pattern = 8'h1E;
    block = '0;
    for (int bit_index = 5; bit_index < BLOCK_BITS; bit_index++)
      block[bit_index] = pattern[(bit_index - 5) % 8];
    return block;
  endfunction

  function automatic entry_t error_entry();
    return {error_block(), error_block()};
  endfunction

  // ==========================================================================
  // Scrambler key stream, one word of a row
  // ==========================================================================

  // history holds s(n-16) in bit 0 up to s(n-1) in bit 15 and starts at all
  // ones, the value of s(0) to s(15). Called for words 0 to 107 in turn, the
  // function returns the key bits of each word of a row.
  function automatic word_t key_word(inout logic [15:0] history, input int word);
    word_t key;
    logic  next_bit;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      if (word == 0 && bit_index < 16) begin
        key[bit_index] = 1'b1;
      end else begin
        next_bit = history[12] ^ history[3] ^ history[1] ^ history[0];
        key[bit_index] = next_bit;
        history = {next_bit, history[15:1]};
      end
    end
    return key;
  endfunction

  // ==========================================================================
  // BIP-8 and rotation
  // ==========================================================================

  function automatic logic [7:0] fold_parity(input word_t word);
    logic [255:0] fold_256;
    logic [127:0] fold_128;
    logic [63:0]  fold_64;
    logic [31:0]  fold_32;
    logic [15:0]  fold_16;
    fold_256 = word[255:0] ^ word[511:256];
    fold_128 = fold_256[127:0] ^ fold_256[255:128];
    fold_64  = fold_128[63:0] ^ fold_128[127:64];
    fold_32  = fold_64[31:0] ^ fold_64[63:32];
    fold_16  = fold_32[15:0] ^ fold_32[31:16];
    return fold_16[7:0] ^ fold_16[15:8];
  endfunction

  function automatic word_t rotate_left(input word_t word, input int bits);
    logic [1023:0] doubled;
    if (bits % 512 == 0)
      return word;
    doubled = {word, word} << (bits % 512);
    return doubled[1023:512];
  endfunction

  function automatic word_t rotate_right(input word_t word, input int bits);
    return rotate_left(word, 512 - (bits % 512));
  endfunction

  // ==========================================================================
  // Generated host entries
  // ==========================================================================

  // Every entry carries its sequence number in bits 40:9 and hash bits
  // elsewhere, so one received entry is checked without a stored copy.
  localparam int SEQ_LSB = 9;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic entry_t entry_of(input logic [31:0] seq);
    logic [575:0] bits;
    entry_t       entry;
    for (int j = 0; j < 9; j++)
      bits[64*j +: 64] = mix64({seq, 32'(j)});
    entry = bits[513:0];
    entry[SEQ_LSB +: 32] = seq;
    return entry;
  endfunction

  function automatic logic [31:0] seq_of(input entry_t entry);
    return entry[SEQ_LSB +: 32];
  endfunction

  // ==========================================================================
  // Bench random numbers
  // ==========================================================================

  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state);
  endfunction

endpackage
