// ============================================================================
// vfa_reset_x_tb.sv
// Four-state reset testbench of vihren_fa
// ============================================================================

`timescale 1ns/1fs

module vfa_reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CORE_PERIOD = 1.0;
  localparam real HOST_PERIOD = 1.2403;
  localparam real APB_PERIOD  = 10.0;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_apb  = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  // Start offsets keep the edges of the three clocks apart
  initial begin
    #0.31;
    forever #(HOST_PERIOD / 2.0) clk_host = !clk_host;
  end

  initial begin
    #0.77;
    forever #(APB_PERIOD / 2.0) clk_apb = !clk_apb;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // Every input starts unknown, like every flop of the design, except the
  // scan enable. It is a mode pin held at 0 in func mode, and with it
  // unknown every scan flop of a netlist after scan insertion loads X.
  logic         rst_core_n;
  logic         rst_host_n;
  logic         rst_apb_n;
  logic         host_valid;
  logic [256:0] host_blk0;
  logic [256:0] host_blk1;
  logic         ofec_req;
  logic         line_up;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in;

  wire  [255:0] ofec_lane0;
  wire  [255:0] ofec_lane1;
  wire          ofec_sob;
  wire          ofec_sor;
  wire          ofec_ready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire  [7:0]   scan_out;

  vihren_fa dut (
    .clk_core    (clk_core),
    .clk_host    (clk_host),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_host_n  (rst_host_n),
    .rst_apb_n   (rst_apb_n),
    .host_valid  (host_valid),
    .host_blk0   (host_blk0),
    .host_blk1   (host_blk1),
    .ofec_req    (ofec_req),
    .ofec_lane0  (ofec_lane0),
    .ofec_lane1  (ofec_lane1),
    .ofec_sob    (ofec_sob),
    .ofec_sor    (ofec_sor),
    .ofec_ready  (ofec_ready),
    .line_up     (line_up),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Scenario
  // ==========================================================================
  // line_down: line_up low and CTRL.ENABLE at its reset value through the
  //            checkpoints, then the line comes up.
  // line_up:   line_up high and CTRL.ENABLE written to 1 after reset.
  string scenario;
  logic  line_level;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "line_down";
    end
    if (scenario == "line_down") begin
      line_level = 1'b0;
    end else if (scenario == "line_up") begin
      line_level = 1'b1;
    end else begin
      $display("RESET_X FAIL scenario=%s unknown scenario", scenario);
      $fatal(1);
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%12.3f ns  ERROR  %s", $realtime, message);
    end
  endtask

  // Reduction XOR is unknown when any bit is X or Z. Icarus 13 $isunknown
  // reports X on a concatenation of hierarchical names that are all known, so
  // it is not used.
  function automatic logic unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // All three resets are asserted together at power-up and each is released
  // after its minimum length. The core and host resets must cover three
  // clk_apb edges, because their domains read register-file state that is
  // undefined until clk_apb has run under reset.
  localparam real RESET_START = 0.25;

  int core_reset_edges = 0;
  int host_reset_edges = 0;
  int apb_reset_edges  = 0;
  int apb_edges_in_core_reset = 0;

  initial begin
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_apb_n  = 1'b0;
    fork
      begin
        #(3 * APB_PERIOD);
        rst_core_n = 1'b1;
      end
      begin
        #(3 * APB_PERIOD);
        rst_host_n = 1'b1;
      end
      begin
        #(4 * APB_PERIOD);
        rst_apb_n = 1'b1;
      end
    join
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_reset_edges++;
    end
  end

  always @(posedge clk_host) begin
    if (rst_host_n === 1'b0) begin
      host_reset_edges++;
    end
  end

  always @(posedge clk_apb) begin
    if (rst_apb_n === 1'b0) begin
      apb_reset_edges++;
    end
    if (rst_core_n === 1'b0 && rst_host_n === 1'b0) begin
      apb_edges_in_core_reset++;
    end
  end

  // ==========================================================================
  // Inputs after reset
  // ==========================================================================
  // Inputs take defined values when the first reset ends. The host blocks
  // stay unknown while host_valid is low, ofec_req stays unknown while
  // ofec_ready is low, and the APB address, direction and write data are
  // unknown outside a transfer, because none of them is sampled then.
  initial begin
    @(posedge rst_core_n);
    line_up     = line_level;
    host_valid  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    scan_in     = 8'h00;
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  logic core_released = 1'b0;
  logic host_released = 1'b0;
  logic apb_released  = 1'b0;

  always @(posedge rst_core_n) begin
    core_released = 1'b1;
  end

  always @(posedge rst_host_n) begin
    host_released = 1'b1;
  end

  always @(posedge rst_apb_n) begin
    apb_released = 1'b1;
  end

  // The lane registers are reset, and every step word is written into the
  // turn macros before it is read, so the lanes are known with any contents.
  int lane_unknown = 0;

  always @(negedge clk_core) begin
    if (core_released) begin
      checks++;
      if (unknown(ofec_ready)) begin
        fail("ofec_ready unknown");
      end
      if (unknown(ofec_sob)) begin
        fail("ofec_sob unknown");
      end
      if (unknown(ofec_sor)) begin
        fail("ofec_sor unknown");
      end
      if (unknown({ofec_lane1, ofec_lane0})) begin
        lane_unknown++;
        if (lane_unknown == 1) begin
          fail($sformatf("lane ports unknown (lane0 %h, lane1 %h)", ofec_lane0, ofec_lane1));
        end
      end
    end
  end

  always @(negedge clk_apb) begin
    if (apb_released) begin
      checks++;
      if (unknown(apb_pready)) begin
        fail("apb_pready unknown");
      end
      if (unknown(apb_pslverr)) begin
        fail("apb_pslverr unknown");
      end
      if (unknown(apb_irq)) begin
        fail("apb_irq unknown");
      end
      if (unknown(apb_prdata)) begin
        fail("apb_prdata unknown");
      end
    end
  end

  // An unknown gate enable is an unknown clock for its whole region. The
  // enables are checked once every reset has ended. Before that they can
  // read state of a domain whose reset has not yet seen a clock edge
  // (clk_apb), so they are only counted and reported in a note.
  logic all_released;
  int   early_core_unknown = 0;
  int   early_host_unknown = 0;
  wire  enable_read;
  wire  enable_frame;
  wire  enable_turn;
  wire  enable_lane;
  wire  enable_write;

  assign all_released = core_released && host_released && apb_released;

`ifdef NETLIST
  assign enable_read  = dut.\u_cg_read.u_icg .ENA;
  assign enable_frame = dut.\u_cg_frame.u_icg .ENA;
  assign enable_turn  = dut.\u_cg_turn.u_icg .ENA;
  assign enable_lane  = dut.\u_cg_lane.u_icg .ENA;
  assign enable_write = dut.\u_cg_host.u_icg .ENA;
`else
  assign enable_read  = dut.u_cg_read.enable;
  assign enable_frame = dut.u_cg_frame.enable;
  assign enable_turn  = dut.u_cg_turn.enable;
  assign enable_lane  = dut.u_cg_lane.enable;
  assign enable_write = dut.u_cg_host.enable;
`endif

  always @(negedge clk_core) begin
    if (core_released && unknown({enable_read, enable_frame, enable_turn, enable_lane})) begin
      if (all_released) begin
        fail($sformatf("clk_core gate enables unknown (read %b, frame %b, turn %b, lane %b)",
                       enable_read, enable_frame, enable_turn, enable_lane));
      end else begin
        early_core_unknown++;
      end
    end
  end

  always @(negedge clk_host) begin
    if (host_released && unknown(enable_write)) begin
      if (all_released) begin
        fail("clk_host gate enable unknown");
      end else begin
        early_host_unknown++;
      end
    end
  end

  // ==========================================================================
  // APB transfer
  // ==========================================================================
  task automatic apb_transfer(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] data,
    output logic [31:0] read_data
  );
    int waits;

    @(posedge clk_apb);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'bx;

    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;

    // Sampled in the middle of the access phase
    @(negedge clk_apb);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      @(negedge clk_apb);
      waits++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h did not complete", address));
    end
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h: apb_pslverr %b", address, apb_pslverr));
    end
    if (unknown(read_data)) begin
      fail($sformatf("APB access to 0x%03h: apb_prdata %h", address, read_data));
    end

    @(posedge clk_apb);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 12'bx;
    apb_pwdata  = 32'bx;
  endtask

  // Every mapped register, values printed on one line
  localparam int LAST_ADDRESS   = 12'h038;
  localparam int UNUSED_ADDRESS = 12'h01C;

  task automatic read_registers();
    logic [31:0] value;
    string       line;

    line = "";
    for (int address = 0; address <= LAST_ADDRESS; address += 4) begin
      if (address != UNUSED_ADDRESS) begin
        apb_transfer(1'b0, address[11:0], 32'bx, value);
        line = {line, $sformatf(" %02h:%08h", address, value)};
      end
    end
    $display("%12.3f ns  registers%s", $realtime, line);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Host entries and encoder requests follow the reset checks with the line
  // up, so that state which only the running datapath reads is also seen at
  // the outputs. Entries arrive at 100 per 128 ns on average and
  // requests at 27 of every 32 cycles while ofec_ready is high.
  logic        traffic      = 1'b0;
  int          host_credit  = 0;
  logic [63:0] entry_number = '0;
  int          request_slot = 0;
  int          block_pairs  = 0;
  int          rows         = 0;
  logic        ready_seen   = 1'b0;

  always @(negedge clk_host) begin
    if (traffic) begin
      host_credit += 12403;
      if (host_credit >= 12800) begin
        host_credit -= 12800;
        host_valid   = 1'b1;
        host_blk0    = {1'b0, {4{entry_number}}};
        host_blk1    = {1'b1, {4{~entry_number}}};
        entry_number++;
      end else begin
        host_valid = 1'b0;
        host_blk0  = 257'bx;
        host_blk1  = 257'bx;
      end
    end
  end

  always @(negedge clk_core) begin
    if (traffic && ofec_ready === 1'b1) begin
      ofec_req   = request_slot < 27;
      ready_seen = 1'b1;
    end else begin
      ofec_req = 1'bx;
    end
    request_slot = (request_slot + 1) % 32;
  end

  always @(posedge clk_core) begin
    if (traffic && ofec_sob === 1'b1) begin
      block_pairs++;
    end
    if (traffic && ofec_sor === 1'b1) begin
      rows++;
    end
  end

  // ==========================================================================
  // Gate activity
  // ==========================================================================
  // Gated clock edges are counted from the first checkpoint on, as a record
  // of which regions were clocked while the outputs were checked.
  logic count_gates = 1'b0;
  int   read_edges  = 0;
  int   frame_edges = 0;
  int   turn_edges  = 0;
  int   lane_edges  = 0;
  int   write_edges = 0;

  always @(posedge dut.clk_read) begin
    if (count_gates) begin
      read_edges++;
    end
  end

  always @(posedge dut.clk_frame) begin
    if (count_gates) begin
      frame_edges++;
    end
  end

  always @(posedge dut.clk_turn) begin
    if (count_gates) begin
      turn_edges++;
    end
  end

  always @(posedge dut.clk_lane) begin
    if (count_gates) begin
      lane_edges++;
    end
  end

  always @(posedge dut.clk_write) begin
    if (count_gates) begin
      write_edges++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam int  CHECKPOINTS     = 4;
  localparam real TIME_LIMIT_NS   = 30000.0;
  localparam int  CTRL_ADDRESS    = 12'h004;
  localparam int  STATUS_ADDRESS  = 12'h008;
  localparam int  TRAFFIC_ROWS    = 66;
  localparam int  TRAFFIC_CYCLES  = 10000;

  int checkpoint_cycles [CHECKPOINTS];
  int core_cycles = 0;
  int start_cycle;

  always @(posedge clk_core) begin
    core_cycles++;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("RESET_X FAIL scenario=%s time-out at %0.0f ns", scenario, TIME_LIMIT_NS);
    $fatal(1);
  end

  initial begin
    logic [31:0] status;
    logic [31:0] unused;

    checkpoint_cycles[0] = 10;
    checkpoint_cycles[1] = 50;
    checkpoint_cycles[2] = 200;
    checkpoint_cycles[3] = 1000;

    // Checkpoints count clk_core cycles from the last reset release, or from
    // the CTRL.ENABLE write when the line is up.
    wait (rst_apb_n === 1'b1);
    if (line_level) begin
      apb_transfer(1'b1, CTRL_ADDRESS, 32'h1, unused);
      $display("%12.3f ns  CTRL.ENABLE written to 1", $realtime);
    end
    start_cycle = core_cycles;

    for (int i = 0; i < CHECKPOINTS; i++) begin
      wait (core_cycles >= start_cycle + checkpoint_cycles[i]);
      count_gates = 1'b1;
      apb_transfer(1'b0, STATUS_ADDRESS, 32'bx, status);
      $display("%12.3f ns  checkpoint %4d cycles  ofec_ready %b  ofec_sob %b  ofec_sor %b  apb_irq %b  STATUS 0x%08h",
               $realtime, checkpoint_cycles[i], ofec_ready, ofec_sob, ofec_sor, apb_irq, status);

      // The line state and host clock have reached STATUS by 50 cycles.
      if (ofec_ready !== 1'b0) begin
        fail("ofec_ready is not low without host entries");
      end
      if (checkpoint_cycles[i] >= 50 && status !== {29'b0, 1'b1, 1'b0, line_level}) begin
        fail($sformatf("STATUS 0x%08h, expected 0x%08h", status, {29'b0, 1'b1, 1'b0, line_level}));
      end
    end

    $display("%12.3f ns  gated clock edges  read %0d  frame %0d  turn %0d  lane %0d  write %0d",
             $realtime, read_edges, frame_edges, turn_edges, lane_edges, write_edges);
    read_registers();

    // Line up
    if (!line_level) begin
      line_up = 1'b1;
      apb_transfer(1'b1, CTRL_ADDRESS, 32'h1, unused);
      $display("%12.3f ns  line_up high, CTRL.ENABLE written to 1", $realtime);
    end

    // Traffic for one multiframe and the first rows of the next
    traffic = 1'b1;
    start_cycle = core_cycles;
    wait (rows >= TRAFFIC_ROWS || core_cycles >= start_cycle + TRAFFIC_CYCLES);
    $display("%12.3f ns  traffic %0d cycles  entries %0d  block pairs %0d  rows %0d",
             $realtime, core_cycles - start_cycle, entry_number, block_pairs, rows);
    if (!ready_seen) begin
      fail("ofec_ready did not rise with host entries");
    end
    if (rows < TRAFFIC_ROWS) begin
      fail($sformatf("%0d rows returned in %0d cycles, expected %0d", rows, TRAFFIC_CYCLES, TRAFFIC_ROWS));
    end
    read_registers();

    if (early_core_unknown != 0 || early_host_unknown != 0) begin
      $display("note: gate enables unknown before the last reset release in %0d clk_core and %0d clk_host cycles",
               early_core_unknown, early_host_unknown);
    end

    // Stimulus check
    if (core_reset_edges < 4 || host_reset_edges < 4 || apb_reset_edges != 4 || apb_edges_in_core_reset != 3) begin
      fail($sformatf("reset lengths core %0d host %0d apb %0d edges, %0d clk_apb edges under the core reset",
                     core_reset_edges, host_reset_edges, apb_reset_edges, apb_edges_in_core_reset));
    end

    if (errors == 0) begin
      $display("RESET_X PASS scenario=%s checks=%0d", scenario, checks);
      $finish;
    end else begin
      $display("RESET_X FAIL scenario=%s errors=%0d checks=%0d", scenario, errors, checks);
      $fatal(1);
    end
  end

endmodule
