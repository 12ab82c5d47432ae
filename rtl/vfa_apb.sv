// ============================================================================
// vfa_apb.sv
// APB3 register file and configuration transfer
// ============================================================================

module vfa_apb
  import vfa_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // APB3 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Status sources in other clocks
  input  logic         line_up,
  input  logic         ready,
  input  logic         host_present,
  input  logic         underflow_active,
  input  logic         overflow_active,

  // Event handshakes: overflow, underflow, underrun, line down
  input  logic [3:0]   event_request,
  output logic [3:0]   event_ack,
  input  logic [2:0][15:0] event_count,

  // Control and configuration towards the core and host
  output logic         ctrl_enable,
  output logic         config_core_request,
  input  logic         config_core_ack,
  output logic [133:0] config_core_data,
  output logic         config_host_request,
  input  logic         config_host_ack,
  output logic [5:0]   config_host_data,

  // Level snapshot from the core
  output logic         snapshot_request,
  input  logic         snapshot_ack,
  input  logic [6:0]   snapshot
);

  // ==========================================================================
  // Synchronisers
  // ==========================================================================
  logic [4:0] status_sync;
  logic [3:0] event_sync;
  logic       config_core_ack_sync;
  logic       config_host_ack_sync;
  logic       snapshot_ack_sync;

  vfa_sync #(.WIDTH(5)) u_sync_status (
    .clk      (clk),
    .async_in ({overflow_active, underflow_active, host_present, ready, line_up}),
    .sync_out (status_sync)
  );

  vfa_sync #(.WIDTH(4)) u_sync_event (
    .clk      (clk),
    .async_in (event_request),
    .sync_out (event_sync)
  );

  vfa_sync u_sync_config_core_ack (
    .clk      (clk),
    .async_in (config_core_ack),
    .sync_out (config_core_ack_sync)
  );

  vfa_sync u_sync_config_host_ack (
    .clk      (clk),
    .async_in (config_host_ack),
    .sync_out (config_host_ack_sync)
  );

  vfa_sync u_sync_snapshot_ack (
    .clk      (clk),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_sync)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  // The acknowledge follows the request, so each request counts once.
  logic [3:0] event_ack_q;
  logic [3:0] event_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_ack_q <= '0;
    end else begin
      event_ack_q <= event_sync;
    end
  end

  assign event_pulse = event_sync & ~event_ack_q;
  assign event_ack   = event_ack_q;

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic access;
  logic write;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_start_level;
  logic hit_fifo_level;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic [3:0] hit_overhead;
  logic [2:0] hit_counter;
  logic hit_read_only;
  logic mapped;

  assign access = apb_psel && apb_penable && !reset;

  assign hit_id          = apb_paddr == ADDR_ID;
  assign hit_ctrl        = apb_paddr == ADDR_CTRL;
  assign hit_status      = apb_paddr == ADDR_STATUS;
  assign hit_start_level = apb_paddr == ADDR_START_LEVEL;
  assign hit_fifo_level  = apb_paddr == ADDR_FIFO_LEVEL;
  assign hit_irq_status  = apb_paddr == ADDR_IRQ_STATUS;
  assign hit_irq_enable  = apb_paddr == ADDR_IRQ_ENABLE;
  assign hit_overhead[0] = apb_paddr == ADDR_OH0;
  assign hit_overhead[1] = apb_paddr == ADDR_OH1;
  assign hit_overhead[2] = apb_paddr == ADDR_OH2;
  assign hit_overhead[3] = apb_paddr == ADDR_OH3;
  assign hit_counter[0]  = apb_paddr == ADDR_OVERFLOW_COUNT;
  assign hit_counter[1]  = apb_paddr == ADDR_UNDERFLOW_COUNT;
  assign hit_counter[2]  = apb_paddr == ADDR_UNDERRUN_COUNT;

  assign hit_read_only = hit_id || hit_status || hit_fifo_level;
  assign mapped        = hit_read_only || hit_ctrl || hit_start_level || hit_irq_status ||
                         hit_irq_enable || (|hit_overhead) || (|hit_counter);

  assign write      = access && apb_pwrite && mapped && !hit_read_only;
  assign apb_pready = !reset;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic              enable_q;
  logic [5:0]        start_level_q;
  logic [3:0]        irq_status_q;
  logic [3:0]        irq_enable_q;
  logic [3:0][31:0]  overhead_q;
  logic [2:0][15:0]  counter_q;
  logic [6:0]        fifo_level_q;
  logic              irq_q;
  logic [5:0]        start_level_in;

  // A write above 40 stores 40 and a write of 0 stores 1.
  always_comb begin
    if (apb_pwdata[5:0] > 6'(START_LEVEL_MAX)) begin
      start_level_in = 6'(START_LEVEL_MAX);
    end else if (apb_pwdata[5:0] == 6'd0) begin
      start_level_in = 6'd1;
    end else begin
      start_level_in = apb_pwdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q      <= 1'b0;
      start_level_q <= 6'(START_LEVEL_RESET);
      irq_enable_q  <= '0;
      overhead_q    <= '0;
    end else if (write) begin
      if (hit_ctrl) begin
        enable_q <= apb_pwdata[0];
      end
      if (hit_start_level) begin
        start_level_q <= start_level_in;
      end
      if (hit_irq_enable) begin
        irq_enable_q <= apb_pwdata[3:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (hit_overhead[i]) begin
          overhead_q[i] <= apb_pwdata;
        end
      end
    end
  end

  // Event wins over a clear written in the same cycle.
  logic [3:0] irq_clear;

  assign irq_clear = (write && hit_irq_status) ? apb_pwdata[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | event_pulse;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // Counters: a write clears, then the events of the same cycle count. The
  // count of a request is held still until its acknowledge returns.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (reset) begin
        counter_q[i] <= '0;
      end else if (write && hit_counter[i]) begin
        counter_q[i] <= event_pulse[i] ? event_count[i] : '0;
      end else if (event_pulse[i]) begin
        counter_q[i] <= count_add(counter_q[i], event_count[i]);
      end
    end
  end

  assign apb_irq     = irq_q;
  assign ctrl_enable = enable_q;

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Read data and the error response are registered at the end of the setup
  // phase, so that the access phase drives them from flops. The port budgets
  // leave no time for a path from apb_paddr to apb_prdata within one cycle.
  logic        setup_phase;
  logic [31:0] read_data;
  logic [31:0] read_data_q;
  logic        error_q;

  assign setup_phase = apb_psel && (!apb_penable || reset);

  always_comb begin
    read_data = '0;
    if (!apb_pwrite) begin
      if (hit_id) begin
        read_data = ID_VALUE;
      end
      if (hit_ctrl) begin
        read_data = {31'b0, enable_q};
      end
      if (hit_status) begin
        read_data = {27'b0, status_sync};
      end
      if (hit_start_level) begin
        read_data = {26'b0, start_level_q};
      end
      if (hit_fifo_level) begin
        read_data = {25'b0, fifo_level_q};
      end
      if (hit_irq_status) begin
        read_data = {28'b0, irq_status_q};
      end
      if (hit_irq_enable) begin
        read_data = {28'b0, irq_enable_q};
      end
      for (int i = 0; i < 4; i++) begin
        if (hit_overhead[i]) begin
          read_data = overhead_q[i];
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (hit_counter[i]) begin
          read_data = {16'b0, counter_q[i]};
        end
      end
    end
  end

  // An access phase held by the reset reloads them, so the transfer that
  // completes in the first cycle after the reset returns reset values.
  always_ff @(posedge clk) begin
    if (setup_phase) begin
      read_data_q <= read_data;
      error_q     <= !mapped || (apb_pwrite && hit_read_only);
    end else begin
      read_data_q <= '0;
      error_q     <= 1'b0;
    end
  end

  assign apb_prdata  = read_data_q;
  assign apb_pslverr = error_q;

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================
  // The copies in clk_core and clk_host are refreshed in a continuous loop.
  // The held words are loaded one cycle before the request toggles and stay
  // still until the acknowledge returns.
  logic         core_send_q;
  logic         core_request_q;
  logic [133:0] core_data_q;
  logic         host_send_q;
  logic         host_request_q;
  logic [5:0]   host_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_send_q    <= 1'b0;
      core_request_q <= 1'b0;
      core_data_q    <= {6'(START_LEVEL_RESET), 128'b0};
    end else if (core_send_q) begin
      core_send_q    <= 1'b0;
      core_request_q <= !core_request_q;
    end else if (config_core_ack_sync == core_request_q) begin
      core_send_q <= 1'b1;
      core_data_q <= {start_level_q, overhead_q};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_send_q    <= 1'b0;
      host_request_q <= 1'b0;
      host_data_q    <= 6'(START_LEVEL_RESET);
    end else if (host_send_q) begin
      host_send_q    <= 1'b0;
      host_request_q <= !host_request_q;
    end else if (config_host_ack_sync == host_request_q) begin
      host_send_q <= 1'b1;
      host_data_q <= start_level_q;
    end
  end

  assign config_core_request = core_request_q;
  assign config_core_data    = core_data_q;
  assign config_host_request = host_request_q;
  assign config_host_data    = host_data_q;

  // ==========================================================================
  // Level snapshot
  // ==========================================================================
  // The snapshot is still once its acknowledge has come back.
  logic snapshot_request_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request_q <= 1'b0;
      fifo_level_q       <= '0;
    end else if (snapshot_ack_sync == snapshot_request_q) begin
      snapshot_request_q <= !snapshot_request_q;
      fifo_level_q       <= snapshot;
    end
  end

  assign snapshot_request = snapshot_request_q;

endmodule
