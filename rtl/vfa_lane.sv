// ============================================================================
// vfa_lane.sv
// Prefetch queue and oFEC lane outputs
// ============================================================================

module vfa_lane
  import vfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 clear,

  // Lane words from the corner turn
  input  logic                 push,
  input  logic [LANE_BITS-1:0] push_lane0,
  input  logic [LANE_BITS-1:0] push_lane1,
  input  logic                 push_block,
  input  logic                 push_row,

  // Step returned to the encoder
  input  logic                 pop,
  output logic [3:0]           count,

  output logic [LANE_BITS-1:0] ofec_lane0,
  output logic [LANE_BITS-1:0] ofec_lane1,
  output logic                 ofec_sob,
  output logic                 ofec_sor
);

  localparam int STEP_BITS    = 2 * LANE_BITS + 2;
  localparam int STEP_COLUMNS = (STEP_BITS + SLICE_BITS - 1) / SLICE_BITS;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  logic [QUEUE_DEPTH*STEP_BITS-1:0] entry_q;
  logic [2:0]           write_index_q;
  logic [3:0]           count_q;

  (* keep *) logic [STEP_COLUMNS-1:0][2:0] read_index_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 3'd1;
      end

      if (pop) begin
        for (int c = 0; c < STEP_COLUMNS; c++) begin
          read_index_q[c] <= read_index_q[c] + 3'd1;
        end
      end

      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && (write_index_q == 3'(k))) begin
        entry_q[STEP_BITS*k +: STEP_BITS] <= {push_row, push_block, push_lane1, push_lane0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clear && pop) begin
      assert (count_q != 4'd0);
    end
    if (!clear && push && !pop) begin
      assert (count_q != 4'(QUEUE_DEPTH));
    end
  end

  assign count = count_q;

  // --------------------------------------------------------------------------
  // Head of the queue
  // --------------------------------------------------------------------------
  logic [STEP_BITS-1:0] head;

  for (genvar c = 0; c < STEP_COLUMNS; c++) begin : g_head
    localparam int LOW   = SLICE_BITS * c;
    localparam int WIDTH = (STEP_BITS - LOW < SLICE_BITS) ? STEP_BITS - LOW : SLICE_BITS;

    assign head[LOW +: WIDTH] = entry_q[read_index_q[c] * STEP_BITS + LOW +: WIDTH];
  end

  // --------------------------------------------------------------------------
  // Lane port registers
  // --------------------------------------------------------------------------
  // A restart leaves the lanes holding their last word.
  logic [LANE_BITS-1:0] lane0_q;
  logic [LANE_BITS-1:0] lane1_q;
  logic                 block_q;
  logic                 row_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane0_q <= '0;
      lane1_q <= '0;
    end else if (pop) begin
      lane0_q <= head[LANE_BITS-1:0];
      lane1_q <= head[2*LANE_BITS-1:LANE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_q <= 1'b0;
      row_q   <= 1'b0;
    end else begin
      block_q <= pop && head[2*LANE_BITS];
      row_q   <= pop && head[2*LANE_BITS+1];
    end
  end

  assign ofec_lane0 = lane0_q;
  assign ofec_lane1 = lane1_q;
  assign ofec_sob   = block_q;
  assign ofec_sor   = row_q;

endmodule
