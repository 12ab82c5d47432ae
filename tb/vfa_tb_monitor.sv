// ============================================================================
// vfa_tb_monitor.sv
// Encoder port monitor and frame scoreboard
// ============================================================================

`timescale 1ns/1ps

module vfa_tb_monitor
  import vfa_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         ofec_req,
  input  logic         ofec_ready,
  input  logic         ofec_sob,
  input  logic         ofec_sor,
  input  logic [255:0] ofec_lane0,
  input  logic [255:0] ofec_lane1,

  input  int           host_seq_next,
  input  logic         allow_error,
  input  logic         consecutive,
  input  logic         allow_fall,
  input  logic         strict_fall,
  input  logic [127:0] oh_now,
  input  logic [127:0] oh_before,
  input  logic [3:0]   oh_before_ok,
  input  int           boundary_seq,
  input  logic         boundary_armed,
  input  int           early_offers,
  input  logic         backlog_watch,

  output int           errors,
  output int           steps,
  output int           rows_done,
  output int           row_index,
  output int           step_index,
  output int           multiframe_starts,
  output int           entries_ok,
  output int           entries_error,
  output int           error_runs,
  output int           seq_gaps,
  output int           last_seq,
  output int           rises,
  output int           falls,
  output int           first_seq_after_rise,
  output int           old_after_boundary,
  output int           vector_steps,
  output int           seq_before_run,
  output int           worst_backlog,
  output longint       figure_bits,
  output longint       figure_ps,
  // last entry before and first entry after each of the first four gaps
  output logic [255:0] gap_log
);

  // ==========================================================================
  // Reference tables
  // ==========================================================================

  word_t  keys [ROW_WORDS];
  word_t  align_ref;
  entry_t error_ref;

  // ==========================================================================
  // Vector files
  // ==========================================================================

  localparam int MAX_VECTOR_STEPS   = 1024;
  localparam int MAX_VECTOR_ENTRIES = 1024;

  logic   vectors_mode = 1'b0;
  int     vector_step_count = 0;
  int     vector_entry_count = 0;
  logic [513:0] vector_step [MAX_VECTOR_STEPS];
  entry_t vector_entry [MAX_VECTOR_ENTRIES];
  int     vector_entry_index = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  localparam int NO_BACKLOG = -1000000;

  int     message_count = 0;
  int     reset_edges = 0;
  int     release_edges = 0;
  logic   judged = 1'b0;

  logic [2:0] ready_history = '0;
  logic [1:0] accept_history = '0;
  lane_t  held_lane0 = '0;
  lane_t  held_lane1 = '0;

  logic   row_active = 1'b0;
  int     current_row = 0;
  int     next_word = 0;
  word_t  rotated [ROW_WORDS];
  logic [ROW_WORDS-1:0] complete = '0;
  logic [7:0] bip_previous = '0;
  logic [7:0] bip_running = '0;

  logic [1025:0] residue = '0;
  int     residue_bits = 0;
  logic   last_was_error = 1'b0;
  logic   have_last = 1'b0;
  logic   first_after_rise = 1'b0;

  logic [3:0] oh_seen_new = '0;
  logic [127:0] oh_tracked = '0;

  logic   figure_open = 1'b0;
  logic   figure_started = 1'b0;
  longint figure_base_ps = 0;
  int     figure_errors = 0;

  initial begin
    string       test_name;
    logic [15:0] key_history;
    errors = 0;
    steps = 0;
    rows_done = 0;
    row_index = 0;
    step_index = 0;
    multiframe_starts = 0;
    entries_ok = 0;
    entries_error = 0;
    error_runs = 0;
    seq_gaps = 0;
    last_seq = -1;
    rises = 0;
    falls = 0;
    first_seq_after_rise = -1;
    old_after_boundary = 0;
    vector_steps = 0;
    seq_before_run = -1;
    worst_backlog = NO_BACKLOG;
    figure_bits = 0;
    figure_ps = 0;
    gap_log = '0;
    key_history = '1;
    for (int w = 0; w < ROW_WORDS; w++)
      keys[w] = key_word(key_history, w);
    align_ref = alignment_word();
    error_ref = error_entry();
    if ($value$plusargs("test=%s", test_name) && test_name == "vectors") begin
      vectors_mode = 1'b1;
      read_vectors();
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    message_count++;
    if (message_count <= 40)
      $display("ERROR %0.1f ns monitor: %s", $realtime, text);
    else if (message_count == 41)
      $display("ERROR %0.1f ns monitor: further messages suppressed", $realtime);
  endfunction

  // ==========================================================================
  // Vector file reader
  // ==========================================================================

  task automatic read_vectors();
    int     handle;
    string  line;
    int     fields;
    logic [31:0]  sor_value;
    logic [31:0]  sob_value;
    logic [255:0] lane1_value;
    logic [255:0] lane0_value;
    block_t       blk0_value;
    block_t       blk1_value;

    handle = $fopen("tests/cases/frame_expected.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/frame_expected.hex");
    end else begin
      while (!$feof(handle)) begin
        line = "";
        if ($fgets(line, handle) == 0)
          break;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
          continue;
        fields = $sscanf(line, "%h %h %h %h", sor_value, sob_value, lane1_value, lane0_value);
        if (fields != 4) begin
          fail($sformatf("unparsed line in frame_expected.hex: %s", line));
          continue;
        end
        if (vector_step_count < MAX_VECTOR_STEPS)
          vector_step[vector_step_count] = {sor_value[0], sob_value[0], lane1_value, lane0_value};
        vector_step_count++;
      end
      $fclose(handle);
    end

    handle = $fopen("tests/cases/frame_entries.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/frame_entries.hex");
    end else begin
      while (!$feof(handle)) begin
        line = "";
        if ($fgets(line, handle) == 0)
          break;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
          continue;
        fields = $sscanf(line, "%h %h", blk1_value, blk0_value);
        if (fields != 2) begin
          fail($sformatf("unparsed line in frame_entries.hex: %s", line));
          continue;
        end
        if (vector_entry_count < MAX_VECTOR_ENTRIES)
          vector_entry[vector_entry_count] = {blk1_value, blk0_value};
        vector_entry_count++;
      end
      $fclose(handle);
    end

    if (vector_step_count == 0 || vector_step_count > MAX_VECTOR_STEPS)
      fail($sformatf("frame_expected.hex holds %0d steps", vector_step_count));
    if (vector_entry_count == 0 || vector_entry_count > MAX_VECTOR_ENTRIES)
      fail($sformatf("frame_entries.hex holds %0d entries", vector_entry_count));
  endtask

  // ==========================================================================
  // Entry check
  // ==========================================================================

  task automatic check_entry(input entry_t entry);
    logic [31:0] seq;

    if (vectors_mode) begin
      if (vector_entry_index < vector_entry_count) begin
        if (entry != vector_entry[vector_entry_index])
          fail($sformatf("entry %0d differs from frame_entries.hex", vector_entry_index));
        else
          entries_ok++;
      end
      vector_entry_index++;
      return;
    end

    if (entry == error_ref) begin
      entries_error++;
      if (!allow_error)
        fail($sformatf("error entry in row %0d where none may appear", current_row));
      // Entries offered before the run window and not yet delivered were
      // waiting in the FIFO when this run was taken.
      if (!last_was_error) begin
        error_runs++;
        seq_before_run = last_seq;
        if (backlog_watch && early_offers - (last_seq + 1) > worst_backlog)
          worst_backlog = early_offers - (last_seq + 1);
      end
      last_was_error = 1'b1;
      return;
    end
    last_was_error = 1'b0;

    seq = seq_of(entry);
    if (seq >= 32'(host_seq_next) || entry != entry_of(seq)) begin
      fail($sformatf("corrupt entry in row %0d (sequence field %0d, %0d offered)",
                     current_row, seq, host_seq_next));
      return;
    end

    if (have_last) begin
      if (int'(seq) <= last_seq) begin
        fail($sformatf("entry %0d after entry %0d: repeated or reordered", seq, last_seq));
      end else if (int'(seq) != last_seq + 1) begin
        if (seq_gaps < 4) begin
          gap_log[64*seq_gaps +: 32] = 32'(last_seq);
          gap_log[64*seq_gaps + 32 +: 32] = seq;
        end
        seq_gaps++;
        if (consecutive && !first_after_rise)
          fail($sformatf("entry %0d follows %0d: entries lost", seq, last_seq));
      end
    end
    if (first_after_rise) begin
      first_seq_after_rise = int'(seq);
      first_after_rise = 1'b0;
    end
    if (boundary_armed && int'(seq) < boundary_seq)
      old_after_boundary++;

    last_seq = int'(seq);
    have_last = 1'b1;
    entries_ok++;
  endtask

  task automatic push_payload(input word_t word);
    entry_t entry;
    residue = residue | ({514'b0, word} << residue_bits);
    residue_bits += 512;
    if (residue_bits >= ENTRY_BITS) begin
      entry = residue[ENTRY_BITS-1:0];
      residue = residue >> ENTRY_BITS;
      residue_bits -= ENTRY_BITS;
      check_entry(entry);
    end
  endtask

  // ==========================================================================
  // Word check
  // ==========================================================================

  task automatic check_overhead(input word_t word);
    logic [31:0] field;
    for (int j = 0; j < 4; j++) begin
      field = word[16 + 32*j +: 32];
      if (field == oh_now[32*j +: 32]) begin
        oh_seen_new[j] = 1'b1;
      end else if (!(oh_before_ok[j] && !oh_seen_new[j] && field == oh_before[32*j +: 32])) begin
        fail($sformatf("row %0d OH%0d is %h, expected %h", current_row, j, field,
                       oh_now[32*j +: 32]));
      end
    end
  endtask

  task automatic check_word(input int word_index, input word_t word);
    word_t plain;
    case (slot_of(word_index, current_row))
      SLOT_ALIGN: begin
        if (word != align_ref)
          fail($sformatf("row %0d alignment word is %h", current_row, word));
      end
      SLOT_MULTIFRAME: begin
        plain = word ^ keys[word_index];
        if (plain[7:0] != 8'(current_row))
          fail($sformatf("MFAS %0d in row %0d", plain[7:0], current_row));
        if (plain[15:8] != bip_previous)
          fail($sformatf("row %0d BIP8 is %h, expected %h", current_row, plain[15:8], bip_previous));
        check_overhead(plain);
        if (plain[511:144] != '0)
          fail($sformatf("row %0d multiframe word has bits set above bit 143", current_row));
        bip_running = fold_parity(plain);
      end
      SLOT_PILOT, SLOT_TRAINING: begin
        if (word != '0)
          fail($sformatf("row %0d word %0d is a reserved slot but not zero", current_row, word_index));
      end
      default: begin
        plain = word ^ keys[word_index];
        bip_running = bip_running ^ fold_parity(plain);
        push_payload(plain);
      end
    endcase
  endtask

  // ==========================================================================
  // Row assembly
  // ==========================================================================

  task automatic start_over();
    row_active = 1'b1;
    current_row = 0;
    step_index = 0;
    row_index = 0;
    next_word = 0;
    complete = '0;
    bip_previous = '0;
    residue = '0;
    residue_bits = 0;
    first_after_rise = 1'b1;
    last_was_error = 1'b0;
  endtask

  task automatic end_row();
    bip_previous = bip_running;
    rows_done++;
    current_row = (current_row + 1) % MULTIFRAME_ROWS;
    row_index = current_row;
    next_word = 0;
    complete = '0;
    if (current_row == 0 && residue_bits != 0)
      fail($sformatf("packing phase is %0d bits at the end of a multiframe", residue_bits));
  endtask

  task automatic note_row_start();
    longint now_ps;
    if (current_row != 0)
      return;
    multiframe_starts++;
    now_ps = longint'($realtime * 1000.0);
    if (!figure_started) begin
      figure_started = 1'b1;
      figure_open = 1'b1;
      figure_base_ps = now_ps;
      figure_errors = errors;
    end else if (figure_open) begin
      if (errors == figure_errors)
        figure_bits += longint'(MULTIFRAME_PAYLOAD_BITS);
      figure_ps = now_ps - figure_base_ps;
      figure_errors = errors;
    end
  endtask

  task automatic take_step(input logic sob, input logic sor, input lane_t lane0, input lane_t lane1);
    int pair;
    int lane_word;
    int block_word;
    int half;

    steps++;
    if (!row_active) begin
      fail("step returned while no row is open");
      return;
    end

    if (vectors_mode && vector_steps < vector_step_count) begin
      if ({sor, sob, lane1, lane0} != vector_step[vector_steps])
        fail($sformatf("step %0d differs from frame_expected.hex: sor %0d sob %0d lane1 %h lane0 %h",
                       vector_steps, sor, sob, lane1, lane0));
      vector_steps++;
    end

    if (sor != (step_index == 0))
      fail($sformatf("ofec_sor is %0d at step %0d of row %0d", sor, step_index, current_row));
    if (sob != (step_index % PAIR_STEPS == 0))
      fail($sformatf("ofec_sob is %0d at step %0d of row %0d", sob, step_index, current_row));
    if (step_index == 0)
      note_row_start();

    pair = step_index / PAIR_STEPS;
    lane_word = step_index % PAIR_STEPS;
    block_word = lane_word / 2;
    half = lane_word % 2;
    rotated[12*pair + block_word][256*half +: 256] = lane0;
    rotated[12*pair + 6 + block_word][256*half +: 256] = lane1;
    if (half == 1) begin
      complete[12*pair + block_word] = 1'b1;
      complete[12*pair + 6 + block_word] = 1'b1;
    end
    while (next_word < ROW_WORDS && complete[next_word]) begin
      check_word(next_word, rotate_right(rotated[next_word], PIECE_BITS * (next_word % BLOCK_WORDS)));
      next_word++;
    end

    step_index++;
    if (step_index == ROW_WORDS) begin
      step_index = 0;
      end_row();
    end
  endtask

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Inputs are driven at the falling edge and outputs settle after the
  // rising edge, so every port is read here at the falling edge.
  always @(negedge clk_core) begin
    logic accepted;
    logic expected;
    logic returned;
    logic fall;
    logic rise;

    for (int j = 0; j < 4; j++) begin
      if (oh_now[32*j +: 32] != oh_tracked[32*j +: 32])
        oh_seen_new[j] = 1'b0;
    end
    oh_tracked = oh_now;
    if (!backlog_watch)
      worst_backlog = NO_BACKLOG;

    if (!rst_core_n) begin
      reset_edges++;
      release_edges = 0;
      judged = 1'b0;
      ready_history = '0;
      accept_history = '0;
      if (row_active)
        figure_open = 1'b0;
      row_active = 1'b0;
      if (reset_edges >= 5) begin
        if (ofec_ready !== 1'b0)
          fail("ofec_ready is not 0 in core reset");
        if (ofec_sob !== 1'b0 || ofec_sor !== 1'b0)
          fail("ofec_sob or ofec_sor is not 0 in core reset");
      end
    end else begin
      reset_edges = 0;
      release_edges++;
      if (!judged && release_edges >= 4) begin
        judged = 1'b1;
        held_lane0 = ofec_lane0;
        held_lane1 = ofec_lane1;
      end
    end

    if (judged) begin
      if ($isunknown({ofec_ready, ofec_sob, ofec_sor}))
        fail("unknown value on ofec_ready, ofec_sob or ofec_sor");

      ready_history = {ready_history[1:0], ofec_ready};
      accepted = ofec_req && ready_history[1];
      expected = accept_history[1] && ready_history[2] && ready_history[1];
      accept_history = {accept_history[0], accepted};
      fall = ready_history[1] && !ready_history[0];
      rise = !ready_history[1] && ready_history[0];

      returned = 1'b0;
      if (expected) begin
        if (!ready_history[0] && !strict_fall)
          returned = ofec_sob || ofec_sor || ofec_lane0 != held_lane0 || ofec_lane1 != held_lane1;
        else
          returned = 1'b1;
      end else begin
        if (ofec_sob || ofec_sor)
          fail("ofec_sob or ofec_sor set after an edge that returns no step");
        if (ofec_lane0 != held_lane0 || ofec_lane1 != held_lane1)
          fail("lane ports changed after an edge that returns no step");
      end

      if (returned)
        take_step(ofec_sob, ofec_sor, ofec_lane0, ofec_lane1);

      if (fall) begin
        falls++;
        if (!allow_fall)
          fail("ofec_ready fell");
        row_active = 1'b0;
        figure_open = 1'b0;
      end
      if (rise) begin
        rises++;
        start_over();
      end

      held_lane0 = ofec_lane0;
      held_lane1 = ofec_lane1;
    end
  end

endmodule
