// ============================================================================
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Contents at time zero, chosen by +sram_fill: zero (default), unknown or
  // random. Unknown gives X in a four-state simulator and random values in a
  // two-state one, where X does not exist. The unassigned probe tells them
  // apart, because only a four-state simulator starts it at X.
  function automatic logic [63:0] fill_word(input string fill, input logic four_state);
    logic [63:0] word;
    word = '0;
    if (fill == "unknown" && four_state) begin
      word = 'x;
    end else if (fill == "unknown" || fill == "random") begin
      word = {$urandom, $urandom};
    end
    return word;
  endfunction

  initial begin
    string fill;
    logic  probe;
    if (!$value$plusargs("sram_fill=%s", fill)) begin
      fill = "zero";
    end
    if (fill != "zero" && fill != "unknown" && fill != "random") begin
      $fatal(1, "fakeregfile_64x64: +sram_fill=%s is not zero, unknown or random", fill);
    end
    for (int i = 0; i < 64; i++) begin
      memory[i] = fill_word(fill, $isunknown(probe));
    end
    rdata_out = fill_word(fill, $isunknown(probe));
  end

  // Write, masked bits only
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Synchronous read, held between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
