// ============================================================================
// fakeram7_256x256.sv
// Behavioural model of the 256x256 SRAM
// ============================================================================

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Contents at time zero, chosen by +sram_fill: zero (default), unknown or
  // random. Unknown gives X in a four-state simulator and random values in a
  // two-state one, where X does not exist. The unassigned probe tells them
  // apart, because only a four-state simulator starts it at X.
  function automatic logic [255:0] fill_word(input string fill, input logic four_state);
    logic [255:0] word;
    word = '0;
    if (fill == "unknown" && four_state) begin
      word = 'x;
    end else if (fill == "unknown" || fill == "random") begin
      for (int j = 0; j < 8; j++) begin
        word[32*j +: 32] = $urandom;
      end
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
      $fatal(1, "fakeram7_256x256: +sram_fill=%s is not zero, unknown or random", fill);
    end
    for (int i = 0; i < 256; i++) begin
      memory[i] = fill_word(fill, $isunknown(probe));
    end
    rd_out = fill_word(fill, $isunknown(probe));
  end

  // One access per edge, read data held between reads
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
