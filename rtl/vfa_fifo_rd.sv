// ============================================================================
// vfa_fifo_rd.sv
// Elastic FIFO read side, core clock
// ============================================================================

module vfa_fifo_rd
  import vfa_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic                  gray_clear,

  // Write pointer seen through the synchroniser
  input  logic [6:0]            write_pointer_sync,
  input  logic                  track,
  output logic [6:0]            write_pointer_seen,

  // Reads issued by the writer control
  input  logic                  take_fifo,
  input  logic                  take_error,
  input  logic                  update,
  output logic [5:0]            read_address,
  output logic [6:0]            read_pointer_gray,
  output logic                  take_pending,

  // Macro data and header flops
  input  logic [WORD_BITS-1:0]  read_data,
  input  logic [127:0]          headers,
  output logic [ENTRY_BITS-1:0] entry,

  // Start level copy
  input  logic                  start_load,
  input  logic [5:0]            start_level_in,

  // Level flags and snapshot
  output logic                  level_ge1,
  output logic                  level_ge2,
  output logic                  level_ge3,
  output logic [2:0]            level_at_start,
  output logic                  level_at_first,
  input  logic                  snapshot_load,
  output logic [6:0]            snapshot
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [6:0] read_pointer_q;
  logic [6:0] read_gray_q;
  logic [6:0] write_seen_q;
  logic [6:0] write_seen_gray_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer_q    <= '0;
      write_seen_q      <= '0;
      write_seen_gray_q <= '0;
    end else begin
      if (take_fifo) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end

      if (track) begin
        write_seen_q      <= gray_to_binary(write_pointer_sync);
        write_seen_gray_q <= write_pointer_sync;
      end
    end
  end

  // The Gray copy crosses to the host and moves only by a read or by the
  // handshake. A read issued before a flush may still step it once.
  always_ff @(posedge clk) begin
    if (gray_clear) begin
      read_gray_q <= '0;
    end else if (take_fifo) begin
      read_gray_q <= binary_to_gray(read_pointer_q + 7'd1);
    end
  end

  assign read_address       = read_pointer_q[5:0];
  assign read_pointer_gray  = read_gray_q;
  assign write_pointer_seen = write_seen_gray_q;

  // --------------------------------------------------------------------------
  // Start level copy
  // --------------------------------------------------------------------------
  logic [5:0] start_level_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_level_q <= 6'(START_LEVEL_RESET);
    end else if (start_load) begin
      start_level_q <= start_level_in;
    end
  end

  // --------------------------------------------------------------------------
  // Level and flags
  // --------------------------------------------------------------------------
  // The level trails the pointers by one cycle. The writer control subtracts
  // the reads issued since, so an entry is never taken twice.
  logic [6:0] level;
  logic [6:0] level_q;
  logic       ge1_q;
  logic       ge2_q;
  logic       ge3_q;
  logic [2:0] at_start_q;
  logic       at_first_q;
  logic [6:0] snapshot_q;

  assign level = write_seen_q - read_pointer_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      level_q    <= '0;
      ge1_q      <= 1'b0;
      ge2_q      <= 1'b0;
      ge3_q      <= 1'b0;
      at_start_q <= '0;
      at_first_q <= 1'b0;
    end else if (update) begin
      level_q    <= level;
      ge1_q      <= level >= 7'd1;
      ge2_q      <= level >= 7'd2;
      ge3_q      <= level >= 7'd3;
      for (int k = 0; k < 3; k++) begin
        at_start_q[k] <= level >= {1'b0, start_level_q} + 7'(k);
      end
      at_first_q <= level >= {1'b0, start_level_q} + 7'(FIRST_WORD_MARGIN);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      snapshot_q <= '0;
    end else if (snapshot_load) begin
      snapshot_q <= level_q;
    end
  end

  assign level_ge1      = ge1_q;
  assign level_ge2      = ge2_q;
  assign level_ge3      = ge3_q;
  assign level_at_start = at_start_q;
  assign level_at_first = at_first_q;
  assign snapshot       = snapshot_q;

  // --------------------------------------------------------------------------
  // Entry register
  // --------------------------------------------------------------------------
  logic       take_q;
  logic       error_q;
  logic [5:0] address_q;

  // A read already issued completes across a flush.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      take_q  <= take_fifo;
      error_q <= take_error;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fifo) begin
      address_q <= read_pointer_q[5:0];
    end
  end

  assign take_pending = take_q;

  // Header bits follow the registered read address.
  logic [1:0] header;

  assign header = headers[2*address_q +: 2];

  logic [ENTRY_BITS-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (error_q) begin
      entry_q <= ERROR_ENTRY;
    end else if (take_q) begin
      entry_q <= {read_data[511:256], header[1], read_data[255:0], header[0]};
    end
  end

  assign entry = entry_q;

endmodule
