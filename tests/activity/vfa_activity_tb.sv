// ============================================================================
// vfa_activity_tb.sv
// Top-level bench with a register trace
// ============================================================================

`timescale 1ns/1ps

module vfa_activity_tb;

  vfa_tb bench ();

  // The signals in the trace are chosen at build time by a configuration
  // file, so the whole bench is named here.
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "activity.vcd";
    $dumpfile(path);
    $dumpvars(0, bench);
  end

endmodule
