// ============================================================================
// vihren_fa.sv
// Vihren-FA transmit frame adapter, top level
// ============================================================================

module vihren_fa
  import vfa_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_host,
  input  logic                 clk_apb,
  input  logic                 rst_core_n,
  input  logic                 rst_host_n,
  input  logic                 rst_apb_n,

  input  logic                 host_valid,
  input  logic [BLOCK_BITS-1:0] host_blk0,
  input  logic [BLOCK_BITS-1:0] host_blk1,

  input  logic                 ofec_req,
  output logic [LANE_BITS-1:0] ofec_lane0,
  output logic [LANE_BITS-1:0] ofec_lane1,
  output logic                 ofec_sob,
  output logic                 ofec_sor,
  output logic                 ofec_ready,

  input  logic                 line_up,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // Flush handshake states, one machine on each side of the FIFO
  typedef enum logic [1:0] {
    FLUSH_IDLE    = 2'd0,
    FLUSH_NEED    = 2'd1,
    FLUSH_REQUEST = 2'd2,
    FLUSH_DONE    = 2'd3
  } flush_state_t;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset;
  logic host_reset;
  logic apb_reset;

  vfa_reset_sync u_reset_core (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (core_reset)
  );

  vfa_reset_sync u_reset_host (
    .clk     (clk_host),
    .reset_n (rst_host_n),
    .reset   (host_reset)
  );

  vfa_reset_sync u_reset_apb (
    .clk     (clk_apb),
    .reset_n (rst_apb_n),
    .reset   (apb_reset)
  );

  // ==========================================================================
  // Signals between the units
  // ==========================================================================
  logic                        clk_read;
  logic                        clk_frame;
  logic                        clk_turn;
  logic                        clk_lane;
  logic                        clk_write;

  // Register file
  logic                        ctrl_enable;
  logic [3:0]                  event_request;
  logic [3:0]                  event_ack;
  logic [2:0][15:0]            event_count;
  logic                        config_core_request;
  logic [133:0]                config_core_data;
  logic                        config_host_request;
  logic [5:0]                  config_host_data;
  logic                        snapshot_request;

  // FIFO write side
  logic                        fifo_write_enable;
  logic [5:0]                  fifo_write_address;
  logic [6:0]                  write_pointer_gray;
  logic [6:0]                  read_pointer_seen;
  logic [127:0]                headers;
  logic                        overflow_start;
  logic                        overflow_active;

  // FIFO read side
  logic [5:0]                  fifo_read_address;
  logic [6:0]                  read_pointer_gray;
  logic [6:0]                  write_pointer_seen;
  logic [WORD_BITS-1:0]        fifo_read_data;
  logic [ENTRY_BITS-1:0]       entry;
  logic                        take_pending;
  logic                        level_ge1;
  logic                        level_ge2;
  logic                        level_ge3;
  logic [2:0]                  level_at_start;
  logic                        level_at_first;
  logic [6:0]                  snapshot;

  // Gearbox
  logic                        issue_next;
  logic                        take_fifo_next;
  logic                        take_error_next;
  logic                        valid1;
  logic                        valid2;
  logic                        valid3;
  logic [WORD_BITS-1:0]        word3;
  logic [6:0]                  index3;
  logic [5:0]                  row3;
  logic                        last3;
  logic [ROTATE_BITS-1:0]      rotate3;
  logic                        scrambled3;
  logic [WORD_SLICES-1:0]      align3;
  logic [WORD_SLICES-1:0]      multiframe3;
  logic [WORD_SLICES-1:0]      payload3;
  logic                        lead_at_max;
  logic                        start_level_met;
  logic                        underflow_start;
  logic                        underflow_active;

  // Framer and scrambler
  logic                        valid4;
  logic [WORD_BITS-1:0]        word4;
  logic [6:0]                  index4;
  logic                        bank4;
  logic                        last4;
  logic [ROTATE_BITS-1:0]      rotate4;
  logic [WORD_SLICES-1:0]      scrambled4;
  logic                        valid5;
  logic [WORD_BITS-1:0]        word5;
  logic [6:0]                  index5;
  logic                        bank5;
  logic                        last5;
  logic [WORD_SLICES-1:0][ROTATE_BITS-1:0] rotate5;

  // Corner turn and lanes
  logic                        step_next;
  logic                        read_valid1;
  logic                        read_valid2;
  logic [3:0]                  ram_enable;
  logic [3:0]                  ram_write;
  logic [3:0][7:0]             ram_address;
  logic [3:0][LANE_BITS-1:0]   ram_write_data;
  logic [3:0][LANE_BITS-1:0]   ram_read_data;
  logic                        push;
  logic [LANE_BITS-1:0]        push_lane0;
  logic [LANE_BITS-1:0]        push_lane1;
  logic                        push_block;
  logic                        push_row;
  logic [1:0]                  read_toggle;
  logic                        row_written;
  logic [3:0]                  queue_count;

  // ==========================================================================
  // Host clock domain, ungated
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronisers into clk_host
  // --------------------------------------------------------------------------
  logic [6:0] read_pointer_host;
  logic       line_up_host;
  logic       enable_host;
  logic       core_flush_request_host;
  logic       core_flush_ack_host;
  logic       config_host_request_sync;
  logic       overflow_ack_host;
  logic       core_flush_request_q;
  logic       core_flush_ack_q;

  vfa_sync #(.WIDTH(7)) u_sync_read_pointer (
    .clk      (clk_host),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_host)
  );

  vfa_sync u_sync_line_host (
    .clk      (clk_host),
    .async_in (line_up),
    .sync_out (line_up_host)
  );

  vfa_sync u_sync_enable_host (
    .clk      (clk_host),
    .async_in (ctrl_enable),
    .sync_out (enable_host)
  );

  vfa_sync u_sync_core_flush_request (
    .clk      (clk_host),
    .async_in (core_flush_request_q),
    .sync_out (core_flush_request_host)
  );

  vfa_sync u_sync_core_flush_ack (
    .clk      (clk_host),
    .async_in (core_flush_ack_q),
    .sync_out (core_flush_ack_host)
  );

  vfa_sync u_sync_config_host (
    .clk      (clk_host),
    .async_in (config_host_request),
    .sync_out (config_host_request_sync)
  );

  vfa_sync u_sync_overflow_ack (
    .clk      (clk_host),
    .async_in (event_ack[IRQ_OVERFLOW]),
    .sync_out (overflow_ack_host)
  );

  // --------------------------------------------------------------------------
  // Host port registers
  // --------------------------------------------------------------------------
  // Two ungated stages: the gate opens from the first, the write side takes
  // the entry from the second.
  logic                  host_valid_q;
  logic [ENTRY_BITS-1:0] host_entry_q;
  logic                  host_valid_d;
  logic [ENTRY_BITS-1:0] host_entry_d;

  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      host_valid_q <= 1'b0;
      host_valid_d <= 1'b0;
    end else begin
      host_valid_q <= host_valid;
      host_valid_d <= host_valid_q;
    end
  end

  always_ff @(posedge clk_host) begin
    host_entry_q <= {host_blk1, host_blk0};
    host_entry_d <= host_entry_q;
  end

  // --------------------------------------------------------------------------
  // Line state and clock-present toggle
  // --------------------------------------------------------------------------
  logic line_host_now;
  logic line_host_q;
  logic host_toggle_q;

  assign line_host_now = line_up_host && enable_host;

  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      line_host_q   <= 1'b0;
      host_toggle_q <= 1'b0;
    end else begin
      line_host_q   <= line_host_now;
      host_toggle_q <= !host_toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write side flush handshake
  // --------------------------------------------------------------------------
  // A flush clears the local pointers at once. The Gray write pointer is
  // cleared only while the core request, or the core acknowledge of the host
  // request, shows that the core is flushed, because the core tracks that
  // pointer at all other times. A host reset leaves it as it was.
  flush_state_t host_flush_state_q;
  flush_state_t host_flush_state_next;
  logic         host_flush_request_q;
  logic         host_flush_ack_q;
  logic         host_flushed_q;
  logic         host_flushed_next;
  logic         write_clear_q;
  logic         write_clear_next;
  logic         write_gray_clear_q;
  logic         write_gray_clear_next;
  logic         write_gray_zero_q;
  logic         write_gray_zero_next;
  logic         host_cause;

  assign host_cause = !line_host_now;

  // Every flush ends with a request from this side, whichever side started
  // it, so the write side leaves it only on an acknowledge given after the
  // core has cleared its pointer.
  always_comb begin
    host_flush_state_next = host_flush_state_q;
    case (host_flush_state_q)
      FLUSH_IDLE: begin
        if (host_cause || core_flush_request_host) begin
          host_flush_state_next = FLUSH_NEED;
        end
      end
      FLUSH_NEED: begin
        if (!write_clear_q && !core_flush_ack_host) begin
          host_flush_state_next = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (core_flush_ack_host && write_gray_zero_q) begin
          host_flush_state_next = FLUSH_DONE;
        end
      end
      default: begin
        if (!host_cause && !core_flush_request_host && !host_flush_ack_q) begin
          host_flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  assign host_flushed_next     = host_flush_state_next != FLUSH_IDLE;
  assign write_clear_next      = host_flushed_next && !host_flushed_q;
  assign write_gray_clear_next = host_flushed_q && !write_clear_q && !write_gray_zero_q &&
                                 !write_gray_clear_q &&
                                 (core_flush_request_host ||
                                  ((host_flush_state_q == FLUSH_REQUEST) && core_flush_ack_host));
  assign write_gray_zero_next  = host_flushed_next && (write_gray_zero_q || write_gray_clear_q);

  // The acknowledge and the end of the request follow the Gray pointer clear
  // by a cycle, so the core never sees them beside a pointer in motion.
  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      host_flush_state_q   <= FLUSH_NEED;
      host_flush_request_q <= 1'b0;
      host_flush_ack_q     <= 1'b0;
      host_flushed_q       <= 1'b1;
      write_clear_q        <= 1'b1;
      write_gray_clear_q   <= 1'b0;
      write_gray_zero_q    <= 1'b0;
    end else begin
      host_flush_state_q   <= host_flush_state_next;
      host_flush_request_q <= host_flush_state_next == FLUSH_REQUEST;
      host_flush_ack_q     <= core_flush_request_host && (host_flush_ack_q || write_gray_zero_q);
      host_flushed_q       <= host_flushed_next;
      write_clear_q        <= write_clear_next;
      write_gray_clear_q   <= write_gray_clear_next;
      write_gray_zero_q    <= write_gray_zero_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read pointer tracking and configuration load
  // --------------------------------------------------------------------------
  // Gray parity flips at every pointer step, so a moving pointer keeps the
  // tracking register open.
  logic read_parity_q;
  logic read_moved;
  logic track_host_q;
  logic track_host_next;
  logic config_host_load_q;
  logic config_host_load_next;
  logic config_host_ack_q;
  logic host_update_q;
  logic host_update_next;

  assign read_moved      = (^read_pointer_host) != read_parity_q;
  assign track_host_next = !host_flushed_next && !host_flushed_q &&
                           (read_moved || ((read_pointer_host != read_pointer_seen) && !track_host_q));
  assign config_host_load_next = (config_host_request_sync != config_host_ack_q) && !config_host_load_q;
  assign host_update_next      = host_valid_d || track_host_q || config_host_load_q;

  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      read_parity_q      <= 1'b0;
      track_host_q       <= 1'b0;
      config_host_load_q <= 1'b0;
      config_host_ack_q  <= 1'b0;
      host_update_q      <= 1'b0;
    end else begin
      read_parity_q      <= ^read_pointer_host;
      track_host_q       <= track_host_next;
      config_host_load_q <= config_host_load_next;
      host_update_q      <= host_update_next;
      if (config_host_load_q) begin
        config_host_ack_q <= config_host_request_sync;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Overflow event handshake
  // --------------------------------------------------------------------------
  // Episodes that start while a handshake is open are counted here, and
  // their number crosses with the next request. The count is held still
  // until the next send and needs no reset, because clk_apb reads it only
  // on a synchronised request.
  logic        overflow_request_q;
  logic [15:0] overflow_waiting_q;
  logic [15:0] overflow_count_q;
  logic        overflow_send;

  assign overflow_send = !overflow_request_q && !overflow_ack_host && ((overflow_waiting_q != '0) || overflow_start);

  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      overflow_request_q <= 1'b0;
      overflow_waiting_q <= '0;
    end else begin
      if (overflow_send) begin
        overflow_request_q <= 1'b1;
      end else if (overflow_ack_host) begin
        overflow_request_q <= 1'b0;
      end

      if (overflow_send) begin
        overflow_waiting_q <= '0;
      end else if (overflow_start) begin
        overflow_waiting_q <= count_add(overflow_waiting_q, 16'd1);
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (overflow_send) begin
      overflow_count_q <= count_add(overflow_waiting_q, 16'(overflow_start));
    end
  end

  // --------------------------------------------------------------------------
  // Host gate
  // --------------------------------------------------------------------------
  logic enable_write_q;

  always_ff @(posedge clk_host) begin
    if (host_reset) begin
      enable_write_q <= 1'b1;
    end else begin
      enable_write_q <= write_clear_next || write_gray_clear_next || host_valid_q || track_host_next ||
                        config_host_load_next || host_update_next;
    end
  end

  vfa_clock_gate u_cg_host (
    .clk       (clk_host),
    .enable    (enable_write_q),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_host) begin
    if (!host_reset && !enable_write_q) begin
      assert (!(host_valid_d || track_host_q || config_host_load_q || host_update_q || write_clear_q ||
                write_gray_clear_q));
    end
  end

  // ==========================================================================
  // Core clock domain, ungated
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Synchronisers into clk_core
  // --------------------------------------------------------------------------
  logic [6:0] write_pointer_core;
  logic       line_up_core;
  logic       enable_core;
  logic       host_flush_request_core;
  logic       host_flush_ack_core;
  logic       host_toggle_core;
  logic       config_core_request_sync;
  logic       snapshot_request_sync;
  logic [2:0] event_ack_core;

  vfa_sync #(.WIDTH(7)) u_sync_write_pointer (
    .clk      (clk_core),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_core)
  );

  vfa_sync u_sync_line_core (
    .clk      (clk_core),
    .async_in (line_up),
    .sync_out (line_up_core)
  );

  vfa_sync u_sync_enable_core (
    .clk      (clk_core),
    .async_in (ctrl_enable),
    .sync_out (enable_core)
  );

  vfa_sync u_sync_host_flush_request (
    .clk      (clk_core),
    .async_in (host_flush_request_q),
    .sync_out (host_flush_request_core)
  );

  vfa_sync u_sync_host_flush_ack (
    .clk      (clk_core),
    .async_in (host_flush_ack_q),
    .sync_out (host_flush_ack_core)
  );

  vfa_sync u_sync_host_toggle (
    .clk      (clk_core),
    .async_in (host_toggle_q),
    .sync_out (host_toggle_core)
  );

  vfa_sync u_sync_config_core (
    .clk      (clk_core),
    .async_in (config_core_request),
    .sync_out (config_core_request_sync)
  );

  vfa_sync u_sync_snapshot (
    .clk      (clk_core),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  vfa_sync #(.WIDTH(3)) u_sync_event_ack (
    .clk      (clk_core),
    .async_in (event_ack[3:1]),
    .sync_out (event_ack_core)
  );

  // --------------------------------------------------------------------------
  // Host clock monitor
  // --------------------------------------------------------------------------
  logic       host_toggle_seen_q;
  logic [4:0] host_silent_q;
  logic       host_present;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      host_toggle_seen_q <= 1'b0;
      host_silent_q      <= '0;
    end else begin
      host_toggle_seen_q <= host_toggle_core;
      if (host_toggle_core != host_toggle_seen_q) begin
        host_silent_q <= '0;
      end else if (host_silent_q != 5'(HOST_TIMEOUT)) begin
        host_silent_q <= host_silent_q + 5'd1;
      end
    end
  end

  assign host_present = host_silent_q != 5'(HOST_TIMEOUT);

  // The status copy is registered, because it crosses to clk_apb.
  logic host_present_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      host_present_q <= 1'b1;
    end else begin
      host_present_q <= host_present;
    end
  end

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------
  logic line_core_now;
  logic line_active_q;
  logic line_fall;

  assign line_core_now = line_up_core && enable_core;
  assign line_fall     = line_active_q && !line_core_now;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      line_active_q <= 1'b0;
    end else begin
      line_active_q <= line_core_now;
    end
  end

  // --------------------------------------------------------------------------
  // Read side flush handshake
  // --------------------------------------------------------------------------
  // Mirror of the write side. The Gray read pointer seen by the host is
  // cleared only while the host is known to be flushed, and a core reset
  // leaves it as it was.
  flush_state_t core_flush_state_q;
  flush_state_t core_flush_state_next;
  logic         core_flushed_q;
  logic         core_flushed_next;
  logic         fifo_clear_q;
  logic         fifo_clear_next;
  logic         read_gray_clear_q;
  logic         read_gray_clear_next;
  logic         read_gray_zero_q;
  logic         read_gray_zero_next;
  logic         core_cause;

  assign core_cause = !line_core_now || !host_present;

  always_comb begin
    core_flush_state_next = core_flush_state_q;
    case (core_flush_state_q)
      FLUSH_IDLE: begin
        if (core_cause || host_flush_request_core) begin
          core_flush_state_next = FLUSH_NEED;
        end
      end
      FLUSH_NEED: begin
        if (!fifo_clear_q && !host_flush_ack_core) begin
          core_flush_state_next = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (host_flush_ack_core && read_gray_zero_q) begin
          core_flush_state_next = FLUSH_DONE;
        end
      end
      default: begin
        if (!core_cause && !host_flush_request_core && !core_flush_ack_q) begin
          core_flush_state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  assign core_flushed_next    = core_flush_state_next != FLUSH_IDLE;
  assign fifo_clear_next      = core_flushed_next && !core_flushed_q;
  assign read_gray_clear_next = core_flushed_q && !fifo_clear_q && !read_gray_zero_q &&
                                !read_gray_clear_q &&
                                (host_flush_request_core ||
                                 ((core_flush_state_q == FLUSH_REQUEST) && host_flush_ack_core));
  assign read_gray_zero_next  = core_flushed_next && (read_gray_zero_q || read_gray_clear_q);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_flush_state_q   <= FLUSH_NEED;
      core_flush_request_q <= 1'b0;
      core_flush_ack_q     <= 1'b0;
      core_flushed_q       <= 1'b1;
      fifo_clear_q         <= 1'b1;
      read_gray_clear_q    <= 1'b0;
      read_gray_zero_q     <= 1'b0;
    end else begin
      core_flush_state_q   <= core_flush_state_next;
      core_flush_request_q <= core_flush_state_next == FLUSH_REQUEST;
      core_flush_ack_q     <= host_flush_request_core && (core_flush_ack_q || read_gray_zero_q);
      core_flushed_q       <= core_flushed_next;
      fifo_clear_q         <= fifo_clear_next;
      read_gray_clear_q    <= read_gray_clear_next;
      read_gray_zero_q     <= read_gray_zero_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer tracking, level update, configuration and snapshot
  // --------------------------------------------------------------------------
  logic write_parity_q;
  logic write_moved;
  logic track_q;
  logic track_next;
  logic fifo_update_q;
  logic fifo_update_next;
  logic config_load_q;
  logic config_load_next;
  logic config_ack_q;
  logic snapshot_load_q;
  logic snapshot_load_next;
  logic snapshot_ack_q;
  logic take_fifo_q;

  assign write_moved        = (^write_pointer_core) != write_parity_q;
  assign track_next         = !core_flushed_next && !core_flushed_q &&
                              (write_moved || ((write_pointer_core != write_pointer_seen) && !track_q));
  assign fifo_update_next   = track_q || take_fifo_q || config_load_q || fifo_clear_q;
  assign config_load_next   = (config_core_request_sync != config_ack_q) && !config_load_q;
  assign snapshot_load_next = (snapshot_request_sync != snapshot_ack_q) && !snapshot_load_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_parity_q  <= 1'b0;
      track_q         <= 1'b0;
      fifo_update_q   <= 1'b1;
      config_load_q   <= 1'b0;
      config_ack_q    <= 1'b0;
      snapshot_load_q <= 1'b0;
      snapshot_ack_q  <= 1'b0;
    end else begin
      write_parity_q  <= ^write_pointer_core;
      track_q         <= track_next;
      fifo_update_q   <= fifo_update_next;
      config_load_q   <= config_load_next;
      snapshot_load_q <= snapshot_load_next;
      if (config_load_q) begin
        config_ack_q <= config_core_request_sync;
      end
      if (snapshot_load_q) begin
        snapshot_ack_q <= snapshot_request_sync;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests, ready and restart
  // --------------------------------------------------------------------------
  // A request counts against the queue in the cycle after it is sampled; the
  // claim of the previous request is not yet in the queue count.
  logic accept_q;
  logic claim_q;
  logic claim_next;
  logic ready_q;
  logic ready_next;
  logic underrun_q;
  logic underrun_now;
  logic datapath_clear_q;
  logic datapath_clear_next;
  logic run;
  logic queue_empty;
  logic ready_rise;

  assign run          = line_active_q && !datapath_clear_q && !underrun_q;
  assign queue_empty  = (queue_count == 4'd0) || ((queue_count == 4'd1) && claim_q);
  assign underrun_now = accept_q && run && line_core_now && queue_empty;
  assign claim_next   = accept_q && run && line_core_now && !queue_empty;
  assign ready_rise   = row_written && lead_at_max && start_level_met;
  assign ready_next   = run && line_core_now && !underrun_now && (ready_q || ready_rise);

  assign datapath_clear_next = line_fall || underrun_now;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      accept_q         <= 1'b0;
      claim_q          <= 1'b0;
      ready_q          <= 1'b0;
      underrun_q       <= 1'b0;
      datapath_clear_q <= 1'b1;
    end else begin
      accept_q         <= ofec_req && ready_q;
      claim_q          <= claim_next;
      ready_q          <= ready_next;
      underrun_q       <= underrun_now;
      datapath_clear_q <= datapath_clear_next;
    end
  end

  // The reset clears ready_q only at the next edge, so it also gates the port
  // from its asynchronous assertion.
  assign ofec_ready = ready_q && !core_reset;

  // --------------------------------------------------------------------------
  // Writer and reader decisions
  // --------------------------------------------------------------------------
  logic issue_q;
  logic take_error_q;
  logic step_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_q      <= 1'b0;
      take_fifo_q  <= 1'b0;
      take_error_q <= 1'b0;
      step_q       <= 1'b0;
    end else begin
      issue_q      <= issue_next && !datapath_clear_next;
      take_fifo_q  <= take_fifo_next && !datapath_clear_next;
      take_error_q <= take_error_next && !datapath_clear_next;
      step_q       <= step_next && !datapath_clear_next;
    end
  end

  // --------------------------------------------------------------------------
  // Event handshakes: underflow, underrun, line down
  // --------------------------------------------------------------------------
  // Underflows and underruns are counted while a handshake is open, as the
  // overflows are in clk_host. A line-down has no counter and only sets its
  // bit, so one pending flop serves it.
  logic [2:0]       core_event;
  logic [2:0]       core_event_request_q;
  logic [2:0]       core_event_due;
  logic [2:0]       core_event_send;
  logic [1:0][15:0] core_event_waiting_q;
  logic [1:0][15:0] core_event_count_q;
  logic             line_down_pending_q;

  assign core_event[IRQ_UNDERFLOW - 1] = underflow_start;
  assign core_event[IRQ_UNDERRUN - 1]  = underrun_now;
  assign core_event[IRQ_LINE_DOWN - 1] = line_fall && ready_q;

  assign core_event_due[0] = (core_event_waiting_q[0] != '0) || core_event[0];
  assign core_event_due[1] = (core_event_waiting_q[1] != '0) || core_event[1];
  assign core_event_due[2] = line_down_pending_q || core_event[2];
  assign core_event_send   = ~core_event_request_q & ~event_ack_core & core_event_due;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_event_request_q <= '0;
      core_event_waiting_q <= '0;
      line_down_pending_q  <= 1'b0;
    end else begin
      core_event_request_q <= core_event_send | (core_event_request_q & ~event_ack_core);
      for (int k = 0; k < 2; k++) begin
        if (core_event_send[k]) begin
          core_event_waiting_q[k] <= '0;
        end else if (core_event[k]) begin
          core_event_waiting_q[k] <= count_add(core_event_waiting_q[k], 16'd1);
        end
      end
      line_down_pending_q <= !core_event_send[2] && (line_down_pending_q || core_event[2]);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 2; k++) begin
      if (core_event_send[k]) begin
        core_event_count_q[k] <= count_add(core_event_waiting_q[k], 16'(core_event[k]));
      end
    end
  end

  assign event_request = {core_event_request_q, overflow_request_q};
  assign event_count   = {core_event_count_q, overflow_count_q};

  // --------------------------------------------------------------------------
  // Regional gates
  // --------------------------------------------------------------------------
  // Each enable holds for the cycle after the one it is computed in, and
  // covers every register enable and clear of its region in that cycle.
  logic enable_read_q;
  logic enable_frame_q;
  logic enable_turn_q;
  logic enable_lane_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      enable_read_q  <= 1'b1;
      enable_frame_q <= 1'b1;
      enable_turn_q  <= 1'b1;
      enable_lane_q  <= 1'b1;
    end else begin
      enable_read_q  <= datapath_clear_next || fifo_clear_next || read_gray_clear_next || issue_next ||
                        issue_q || valid1 || valid2 || step_next || track_next || fifo_update_next ||
                        config_load_next || snapshot_load_next;
      enable_frame_q <= datapath_clear_next || valid2 || valid3 || valid4 || config_load_next;
      enable_turn_q  <= datapath_clear_next || valid4 || valid5 || step_next || step_q ||
                        read_valid1 || read_valid2;
      enable_lane_q  <= datapath_clear_next || read_valid2 || claim_next || claim_q;
    end
  end

  vfa_clock_gate u_cg_read (
    .clk       (clk_core),
    .enable    (enable_read_q),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  vfa_clock_gate u_cg_frame (
    .clk       (clk_core),
    .enable    (enable_frame_q),
    .scan_en   (scan_en),
    .gated_clk (clk_frame)
  );

  vfa_clock_gate u_cg_turn (
    .clk       (clk_core),
    .enable    (enable_turn_q),
    .scan_en   (scan_en),
    .gated_clk (clk_turn)
  );

  vfa_clock_gate u_cg_lane (
    .clk       (clk_core),
    .enable    (enable_lane_q),
    .scan_en   (scan_en),
    .gated_clk (clk_lane)
  );

  // No register enable or clear of a region is set while its gate is closed.
  always_ff @(posedge clk_core) begin
    if (!core_reset && !enable_read_q) begin
      assert (!(datapath_clear_q || fifo_clear_q || read_gray_clear_q || issue_q || valid1 || valid2 ||
                valid3 || step_q || track_q || fifo_update_q || config_load_q || snapshot_load_q));
    end
    if (!core_reset && !enable_frame_q) begin
      assert (!(datapath_clear_q || valid3 || valid4 || valid5 || config_load_q));
    end
    if (!core_reset && !enable_turn_q) begin
      assert (!(datapath_clear_q || valid5 || step_q || read_valid1 || read_valid2 || push || (|ram_enable)));
    end
    if (!core_reset && !enable_lane_q) begin
      assert (!(datapath_clear_q || push || claim_q || ofec_sob || ofec_sor));
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  vfa_fifo_wr u_fifo_wr (
    .clk                (clk_write),
    .reset              (host_reset),
    .clear              (write_clear_q),
    .gray_clear         (write_gray_clear_q),
    .flushed            (host_flushed_q),
    .line_active        (line_host_q),
    .entry_valid        (host_valid_d),
    .entry_headers      ({host_entry_d[BLOCK_BITS], host_entry_d[0]}),
    .read_pointer_sync  (read_pointer_host),
    .track              (track_host_q),
    .update             (host_update_q),
    .read_pointer_seen  (read_pointer_seen),
    .start_load         (config_host_load_q),
    .start_level_in     (config_host_data),
    .write_enable       (fifo_write_enable),
    .write_address      (fifo_write_address),
    .write_pointer_gray (write_pointer_gray),
    .headers            (headers),
    .overflow_start     (overflow_start),
    .overflow_active    (overflow_active)
  );

  vfa_fifo_rd u_fifo_rd (
    .clk                (clk_read),
    .reset              (core_reset),
    .clear              (fifo_clear_q),
    .gray_clear         (read_gray_clear_q),
    .write_pointer_sync (write_pointer_core),
    .track              (track_q),
    .write_pointer_seen (write_pointer_seen),
    .take_fifo          (take_fifo_q),
    .take_error         (take_error_q),
    .update             (fifo_update_q),
    .read_address       (fifo_read_address),
    .read_pointer_gray  (read_pointer_gray),
    .take_pending       (take_pending),
    .read_data          (fifo_read_data),
    .headers            (headers),
    .entry              (entry),
    .start_load         (config_load_q),
    .start_level_in     (config_core_data[133:128]),
    .level_ge1          (level_ge1),
    .level_ge2          (level_ge2),
    .level_ge3          (level_ge3),
    .level_at_start     (level_at_start),
    .level_at_first     (level_at_first),
    .snapshot_load      (snapshot_load_q),
    .snapshot           (snapshot)
  );

  vfa_gearbox u_gearbox (
    .clk              (clk_read),
    .clear            (datapath_clear_q),
    .issue            (issue_q),
    .take_fifo        (take_fifo_q),
    .take_error       (take_error_q),
    .step             (step_q),
    .issue_next       (issue_next),
    .take_fifo_next   (take_fifo_next),
    .take_error_next  (take_error_next),
    .run              (run),
    .ready            (ready_q),
    .fifo_hold        (core_flushed_q),
    .take_pending     (take_pending),
    .level_ge1        (level_ge1),
    .level_ge2        (level_ge2),
    .level_ge3        (level_ge3),
    .level_at_start   (level_at_start),
    .level_at_first   (level_at_first),
    .read_toggle      (read_toggle),
    .entry            (entry),
    .valid1           (valid1),
    .valid2           (valid2),
    .valid3           (valid3),
    .word3            (word3),
    .index3           (index3),
    .row3             (row3),
    .last3            (last3),
    .rotate3          (rotate3),
    .scrambled3       (scrambled3),
    .align3           (align3),
    .multiframe3      (multiframe3),
    .payload3         (payload3),
    .lead_at_max      (lead_at_max),
    .start_level_met  (start_level_met),
    .underflow_start  (underflow_start),
    .underflow_active (underflow_active)
  );

  vfa_framer u_framer (
    .clk           (clk_frame),
    .reset         (core_reset),
    .clear         (datapath_clear_q),
    .overhead_load (config_load_q),
    .overhead_in   (config_core_data[127:0]),
    .valid3        (valid3),
    .word3         (word3),
    .index3        (index3),
    .row3          (row3),
    .last3         (last3),
    .rotate3       (rotate3),
    .scrambled3    (scrambled3),
    .align3        (align3),
    .multiframe3   (multiframe3),
    .payload3      (payload3),
    .valid4        (valid4),
    .word4         (word4),
    .index4        (index4),
    .bank4         (bank4),
    .last4         (last4),
    .rotate4       (rotate4),
    .scrambled4    (scrambled4)
  );

  vfa_scrambler u_scrambler (
    .clk        (clk_frame),
    .clear      (datapath_clear_q),
    .valid3     (valid3),
    .last3      (last3),
    .valid4     (valid4),
    .word4      (word4),
    .index4     (index4),
    .bank4      (bank4),
    .last4      (last4),
    .rotate4    (rotate4),
    .scrambled4 (scrambled4),
    .valid5     (valid5),
    .word5      (word5),
    .index5     (index5),
    .bank5      (bank5),
    .last5      (last5),
    .rotate5    (rotate5)
  );

  vfa_turn u_turn (
    .clk            (clk_turn),
    .clear          (datapath_clear_q),
    .valid5         (valid5),
    .word5          (word5),
    .index5         (index5),
    .bank5          (bank5),
    .last5          (last5),
    .rotate5        (rotate5),
    .run            (run),
    .step           (step_q),
    .queue_count    (queue_count),
    .step_next      (step_next),
    .read_valid1    (read_valid1),
    .read_valid2    (read_valid2),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data),
    .push           (push),
    .push_lane0     (push_lane0),
    .push_lane1     (push_lane1),
    .push_block     (push_block),
    .push_row       (push_row),
    .read_toggle    (read_toggle),
    .row_written    (row_written)
  );

  vfa_lane u_lane (
    .clk        (clk_lane),
    .reset      (core_reset),
    .clear      (datapath_clear_q),
    .push       (push),
    .push_lane0 (push_lane0),
    .push_lane1 (push_lane1),
    .push_block (push_block),
    .push_row   (push_row),
    .pop        (claim_q && line_core_now),
    .count      (queue_count),
    .ofec_lane0 (ofec_lane0),
    .ofec_lane1 (ofec_lane1),
    .ofec_sob   (ofec_sob),
    .ofec_sor   (ofec_sor)
  );

  vfa_apb u_apb (
    .clk                 (clk_apb),
    .reset               (apb_reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .line_up             (line_up),
    .ready               (ready_q),
    .host_present        (host_present_q),
    .underflow_active    (underflow_active),
    .overflow_active     (overflow_active),
    .event_request       (event_request),
    .event_ack           (event_ack),
    .event_count         (event_count),
    .ctrl_enable         (ctrl_enable),
    .config_core_request (config_core_request),
    .config_core_ack     (config_ack_q),
    .config_core_data    (config_core_data),
    .config_host_request (config_host_request),
    .config_host_ack     (config_host_ack_q),
    .config_host_data    (config_host_data),
    .snapshot_request    (snapshot_request),
    .snapshot_ack        (snapshot_ack_q),
    .snapshot            (snapshot)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Elastic FIFO: bits 256:1 of both blocks over eight register files
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] fifo_write_data;

  assign fifo_write_data = {host_entry_d[ENTRY_BITS-1:BLOCK_BITS+1], host_entry_d[BLOCK_BITS-1:1]};

  vfa_sram_64x64 u_fifo_ram_0 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[63:0]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[63:0])
  );

  vfa_sram_64x64 u_fifo_ram_1 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[127:64]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[127:64])
  );

  vfa_sram_64x64 u_fifo_ram_2 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[191:128]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[191:128])
  );

  vfa_sram_64x64 u_fifo_ram_3 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[255:192]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[255:192])
  );

  vfa_sram_64x64 u_fifo_ram_4 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[319:256]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[319:256])
  );

  vfa_sram_64x64 u_fifo_ram_5 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[383:320]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[383:320])
  );

  vfa_sram_64x64 u_fifo_ram_6 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[447:384]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[447:384])
  );

  vfa_sram_64x64 u_fifo_ram_7 (
    .write_clk     (clk_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data[511:448]),
    .read_clk      (clk_read),
    .read_enable   (take_fifo_q),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data[511:448])
  );

  // --------------------------------------------------------------------------
  // Corner turn: bank 0 and bank 1, each macro A (bits 255:0) and B
  // --------------------------------------------------------------------------
  vfa_sram_256x256 u_turn_ram_b0a (
    .clk          (clk_turn),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  vfa_sram_256x256 u_turn_ram_b0b (
    .clk          (clk_turn),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  vfa_sram_256x256 u_turn_ram_b1a (
    .clk          (clk_turn),
    .chip_enable  (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[2])
  );

  vfa_sram_256x256 u_turn_ram_b1b (
    .clk          (clk_turn),
    .chip_enable  (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[3])
  );

  // ==========================================================================
  // Test port
  // ==========================================================================
  // Chains are stitched after synthesis and replace this tie.
  assign scan_out = 8'b0;

endmodule
