// ============================================================================
// vfa_gearbox.sv
// Writer issue control and 514-to-512 bit gearbox
// ============================================================================

module vfa_gearbox
  import vfa_pkg::*;
(
  input  logic                        clk,
  input  logic                        clear,

  // Decisions registered at the top level
  input  logic                        issue,
  input  logic                        take_fifo,
  input  logic                        take_error,
  input  logic                        step,
  output logic                        issue_next,
  output logic                        take_fifo_next,
  output logic                        take_error_next,

  // Conditions of the issue
  input  logic                        run,
  input  logic                        ready,
  input  logic                        fifo_hold,
  input  logic                        take_pending,
  input  logic                        level_ge1,
  input  logic                        level_ge2,
  input  logic                        level_ge3,
  input  logic [2:0]                  level_at_start,
  input  logic                        level_at_first,
  input  logic [1:0]                  read_toggle,

  // Entry from the FIFO read side
  input  logic [ENTRY_BITS-1:0]       entry,

  // Stage 3 towards the framer
  output logic                        valid1,
  output logic                        valid2,
  output logic                        valid3,
  output logic [WORD_BITS-1:0]        word3,
  output logic [6:0]                  index3,
  output logic [5:0]                  row3,
  output logic                        last3,
  output logic [ROTATE_BITS-1:0]      rotate3,
  output logic                        scrambled3,
  output logic [WORD_SLICES-1:0]      align3,
  output logic [WORD_SLICES-1:0]      multiframe3,
  output logic [WORD_SLICES-1:0]      payload3,

  // Status
  output logic                        lead_at_max,
  output logic                        start_level_met,
  output logic                        underflow_start,
  output logic                        underflow_active
);

  // --------------------------------------------------------------------------
  // Slot map
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0] index;
    logic [5:0] row;
    logic [2:0] block_word;
    logic       odd_block;
    logic       align;
    logic       multiframe;
    logic       payload;
    logic       last;
  } slot_t;

  function automatic slot_t slot_of(input logic [6:0] index, input logic [5:0] row,
                                    input logic [2:0] block_word, input logic odd_block);
    slot_t slot;
    logic  pilot;
    logic  training;
    pilot           = (index == 7'd18) || (index == 7'd36) || (index == 7'd54) ||
                      (index == 7'd72) || (index == 7'd90);
    training        = (index == 7'(ROW_WORDS - 1)) && (row < 6'(TRAINING_ROWS));
    slot.index      = index;
    slot.row        = row;
    slot.block_word = block_word;
    slot.odd_block  = odd_block;
    slot.align      = index == 7'd0;
    slot.multiframe = index == 7'd1;
    slot.payload    = !(slot.align || slot.multiframe || pilot || training);
    slot.last       = index == 7'(ROW_WORDS - 1);
    return slot;
  endfunction

  function automatic slot_t successor(input logic [6:0] index, input logic [5:0] row,
                                      input logic [2:0] block_word, input logic odd_block);
    logic wrap;
    wrap = block_word == 3'(BLOCK_WORDS - 1);
    if (index == 7'(ROW_WORDS - 1)) begin
      return slot_of(7'd0, row + 6'd1, 3'd0, 1'b0);
    end
    return slot_of(index + 7'd1, row, wrap ? 3'd0 : block_word + 3'd1, odd_block ^ wrap);
  endfunction

  // --------------------------------------------------------------------------
  // Issue control state
  // --------------------------------------------------------------------------
  // The current slot is the one issued in a cycle with issue set, else the
  // one waiting. The next slot is kept beside it, so the decision for the
  // following cycle needs no increment.
  slot_t      current_q;
  slot_t      following_q;
  logic [8:0] half_phase_q;
  logic [7:0] lead_q;
  logic       lead_le113_q;
  logic       lead_le114_q;
  logic       lead_le115_q;
  logic       lead_le116_q;
  logic       started_q;
  logic       episode_q;
  logic [1:0] write_toggle_q;

  logic       start_met;
  logic       in_episode;
  logic [7:0] lead_next;

  // Reads of this cycle and the last are not yet in the level flags.
  always_comb begin
    case ({take_pending, take_fifo})
      2'b00:   start_met = level_at_start[0];
      2'b11:   start_met = level_at_start[2];
      default: start_met = level_at_start[1];
    endcase
  end

  // A word that takes a FIFO entry was decided outside an episode, so an
  // episode has ended by the time it issues, even where that decision fell
  // in a cycle without an issue and episode_q did not record it.
  assign in_episode = ((episode_q && !take_fifo) || take_error) && !start_met;
  assign lead_next  = lead_q + 8'(issue) - 8'(step);

  always_ff @(posedge clk) begin
    if (clear) begin
      current_q      <= slot_of(7'd0, 6'd0, 3'd0, 1'b0);
      following_q    <= slot_of(7'd1, 6'd0, 3'd1, 1'b0);
      half_phase_q   <= '0;
      started_q      <= 1'b0;
      episode_q      <= 1'b0;
      write_toggle_q <= '0;
    end else if (issue) begin
      current_q   <= following_q;
      following_q <= successor(following_q.index, following_q.row,
                                 following_q.block_word, following_q.odd_block);
      started_q   <= 1'b1;
      episode_q   <= in_episode;

      if (current_q.payload) begin
        half_phase_q <= (half_phase_q == 9'd256) ? 9'd0 : half_phase_q + 9'd1;
      end

      if (current_q.last) begin
        write_toggle_q[current_q.row[0]] <= !write_toggle_q[current_q.row[0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      lead_q       <= '0;
      lead_le113_q <= 1'b1;
      lead_le114_q <= 1'b1;
      lead_le115_q <= 1'b1;
      lead_le116_q <= 1'b1;
    end else if (issue || step) begin
      lead_q       <= lead_next;
      lead_le113_q <= lead_next <= 8'(LEAD_DEADLINE - 2);
      lead_le114_q <= lead_next <= 8'(LEAD_DEADLINE - 1);
      lead_le115_q <= lead_next <= 8'(LEAD_DEADLINE);
      lead_le116_q <= lead_next <= 8'(LEAD_MAX);
    end
  end

  // --------------------------------------------------------------------------
  // Issue decision for the next cycle
  // --------------------------------------------------------------------------
  logic wait_payload;
  logic wait_bank;
  logic need_entry;
  logic lead_ok;
  logic deadline_ok;
  logic bank_free;
  logic fifo_ok;
  logic use_fifo;
  logic use_error;
  logic go;

  assign wait_payload = issue ? following_q.payload : current_q.payload;
  assign wait_bank    = issue ? following_q.row[0]  : current_q.row[0];

  // A payload word takes an entry unless the residue holds 512 bits.
  always_comb begin
    if (issue && current_q.payload) begin
      need_entry = wait_payload && (half_phase_q != 9'd255);
    end else begin
      need_entry = wait_payload && (half_phase_q != 9'd256);
    end
  end

  // Lead after this cycle against LEAD_MAX (116) and LEAD_DEADLINE (115)
  always_comb begin
    case ({issue, step})
      2'b10: begin
        lead_ok     = lead_le114_q;
        deadline_ok = lead_le113_q;
      end
      2'b01: begin
        lead_ok     = lead_le116_q;
        deadline_ok = lead_le115_q;
      end
      default: begin
        lead_ok     = lead_le115_q;
        deadline_ok = lead_le114_q;
      end
    endcase
  end

  assign bank_free = write_toggle_q[wait_bank] == read_toggle[wait_bank];

  always_comb begin
    case ({take_pending, take_fifo})
      2'b00:   fifo_ok = level_ge1;
      2'b11:   fifo_ok = level_ge3;
      default: fifo_ok = level_ge2;
    endcase
  end

  assign use_fifo  = need_entry && fifo_ok && !fifo_hold && !in_episode;
  assign use_error = need_entry && !use_fifo && (in_episode || (ready && deadline_ok));

  assign go = run && (started_q || level_at_first) && lead_ok && bank_free &&
              (!need_entry || use_fifo || use_error);

  assign issue_next      = go;
  assign take_fifo_next  = go && use_fifo;
  assign take_error_next = go && use_error;

  // --------------------------------------------------------------------------
  // Stage 1 and 2 metadata
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]             index;
    logic [5:0]             row;
    logic                   last;
    logic [ROTATE_BITS-1:0] rotate;
    logic                   align;
    logic                   multiframe;
    logic                   payload;
    logic                   need;
    logic [7:0]             half_phase;
  } meta_t;

  meta_t                  meta1_q;
  logic [6:0]             index2_q;
  logic [5:0]             row2_q;
  logic                   last2_q;
  logic [ROTATE_BITS-1:0] rotate2_q;
  logic                   align2_q;
  logic                   multiframe2_q;
  logic                   payload2_q;
  logic  valid1_q;
  logic  valid2_q;
  logic  valid3_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid1_q <= issue;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      meta1_q.index      <= current_q.index;
      meta1_q.row        <= current_q.row;
      meta1_q.last       <= current_q.last;
      meta1_q.rotate     <= ROTATE_BITS'(current_q.block_word) +
                            (current_q.odd_block ? ROTATE_BITS'(HALF_PIECES) : '0);
      meta1_q.align      <= current_q.align;
      meta1_q.multiframe <= current_q.multiframe;
      meta1_q.payload    <= current_q.payload;
      meta1_q.need       <= current_q.payload && (half_phase_q != 9'd256);
      meta1_q.half_phase <= half_phase_q[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid1_q) begin
      index2_q      <= meta1_q.index;
      row2_q        <= meta1_q.row;
      last2_q       <= meta1_q.last;
      rotate2_q     <= meta1_q.rotate;
      align2_q      <= meta1_q.align;
      multiframe2_q <= meta1_q.multiframe;
      payload2_q    <= meta1_q.payload;
    end
  end

  // --------------------------------------------------------------------------
  // Shift selects, one copy per 64-bit column
  // --------------------------------------------------------------------------
  localparam int COLUMNS = 1024 / SLICE_BITS;

  (* keep *) logic [COLUMNS-1:0][7:0] shift_select_q;
  (* keep *) logic [COLUMNS-1:0]      need_select_q;

  always_ff @(posedge clk) begin
    if (valid1_q) begin
      for (int c = 0; c < COLUMNS; c++) begin
        shift_select_q[c] <= meta1_q.half_phase;
        need_select_q[c]  <= meta1_q.need;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift entry into a two-word field
  // --------------------------------------------------------------------------
  logic [1023:0] field [9];

  assign field[0] = {510'b0, entry};

  for (genvar s = 0; s < 8; s++) begin : g_shift
    logic [1023:0] moved;

    assign moved = field[s] << (2 << s);

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign field[s+1][SLICE_BITS*c +: SLICE_BITS] = shift_select_q[c][s] ? moved[SLICE_BITS*c +: SLICE_BITS]
                                                                            : field[s][SLICE_BITS*c +: SLICE_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Residue and output word
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] residue_q;
  logic [WORD_BITS-1:0] word_q;
  logic                 load_word;

  assign load_word = valid2_q && payload2_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      residue_q <= '0;
    end else if (load_word) begin
      for (int c = 0; c < WORD_SLICES; c++) begin
        residue_q[SLICE_BITS*c +: SLICE_BITS] <= need_select_q[WORD_SLICES + c] ?
                                                 field[8][WORD_BITS + SLICE_BITS*c +: SLICE_BITS] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      for (int c = 0; c < WORD_SLICES; c++) begin
        word_q[SLICE_BITS*c +: SLICE_BITS] <= residue_q[SLICE_BITS*c +: SLICE_BITS] |
                                              (need_select_q[c] ? field[8][SLICE_BITS*c +: SLICE_BITS] : '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3 metadata and framer selects
  // --------------------------------------------------------------------------
  logic [6:0]             index3_q;
  logic [5:0]             row3_q;
  logic                   last3_q;
  logic [ROTATE_BITS-1:0] rotate3_q;
  logic                   scrambled3_q;

  (* keep *) logic [WORD_SLICES-1:0] align3_q;
  (* keep *) logic [WORD_SLICES-1:0] multiframe3_q;
  (* keep *) logic [WORD_SLICES-1:0] payload3_q;

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      index3_q      <= index2_q;
      row3_q        <= row2_q;
      last3_q       <= last2_q;
      rotate3_q     <= rotate2_q;
      scrambled3_q  <= multiframe2_q || payload2_q;
      align3_q      <= {WORD_SLICES{align2_q}};
      multiframe3_q <= {WORD_SLICES{multiframe2_q}};
      payload3_q    <= {WORD_SLICES{payload2_q}};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign valid1           = valid1_q;
  assign valid2           = valid2_q;
  assign valid3           = valid3_q;
  assign word3            = word_q;
  assign index3           = index3_q;
  assign row3             = row3_q;
  assign last3            = last3_q;
  assign rotate3          = rotate3_q;
  assign scrambled3       = scrambled3_q;
  assign align3           = align3_q;
  assign multiframe3      = multiframe3_q;
  assign payload3         = payload3_q;
  assign lead_at_max      = lead_le116_q && !lead_le115_q;
  assign start_level_met  = start_met;
  assign underflow_start  = issue && take_error && !episode_q;
  assign underflow_active = episode_q;

endmodule
