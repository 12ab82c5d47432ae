// ============================================================================
// vfa_tb_cases.svh
// Same-cycle request cases of the vihren_fa testbench
// ============================================================================

  // ==========================================================================
  // Edge bookkeeping
  // ==========================================================================

  // Window bounds of the interface specification, in clk_host rising edges
  // after the release that ends a reset or line-down.
  localparam int HOST_RESET_DROP_EDGES  = 8;
  localparam int HOST_RESET_TAKE_EDGE   = 16;
  localparam int CORE_RESET_DROP_EDGES  = 8;
  localparam int CORE_RESET_TAKE_EDGE   = 24;
  localparam int LINE_UP_DROP_EDGES     = 1;
  localparam int LINE_UP_TAKE_EDGE      = 16;

  logic    same_watch = 1'b0;
  int      same_host_edges = 0;
  int      same_edge_of_seq [int];
  realtime same_apb_rise = 0.0;
  int      same_host_release_edge = 0;
  int      same_core_release_edge = 0;
  int      same_line_up_edge = 0;

  // Each entry is filed under the clk_host edge that samples it.
  always @(posedge clk_host) begin
    if (same_watch) begin
      same_host_edges++;
      if (host_valid === 1'b1)
        same_edge_of_seq[int'(seq_of({host_blk1, host_blk0}))] = same_host_edges;
    end
  end

  always @(posedge clk_apb)
    same_apb_rise = $realtime;

  always @(posedge rst_host_n)
    same_host_release_edge = same_host_edges;

  always @(posedge rst_core_n)
    same_core_release_edge = same_host_edges;

  always @(posedge line_up)
    same_line_up_edge = same_host_edges;

  // ==========================================================================
  // Timed APB access
  // ==========================================================================

  // The setup phase is sampled at setup_edge and the access phase one
  // clk_apb cycle later. Inputs change 2.5 ns away from any edge, so the
  // access lands on exactly the edges asked for.
  task automatic same_apb(input realtime setup_edge, input logic write, input logic [11:0] address,
                          input logic [31:0] wdata, output logic [31:0] rdata);
    rdata = 32'h0;
    if ($realtime >= setup_edge) begin
      fail($sformatf("APB setup edge %0.1f ns already passed", setup_edge));
      return;
    end
    if ($realtime < setup_edge - 2.5)
      #(setup_edge - 2.5 - $realtime);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    #(setup_edge + 7.5 - $realtime);
    apb_penable = 1'b1;
    #(2.0);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("timed APB access to %h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic same_expect(input realtime setup_edge, input logic [11:0] address,
                             input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    same_apb(setup_edge, 1'b0, address, 32'h0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // ==========================================================================
  // Events with a known edge
  // ==========================================================================

  // Returns the clk_core edge at which ofec_ready falls and the last clk_apb
  // rising edge before it. The event is then in the register file at the
  // third clk_apb edge after it and in STATUS at the second.
  task automatic same_wait_fall(output realtime fall_edge, output realtime apb_edge);
    realtime limit;
    limit = $realtime + 3000.0;
    fall_edge = 0.0;
    apb_edge = 0.0;
    if (ofec_ready !== 1'b1) begin
      fail("ofec_ready low before the case");
      return;
    end
    while (ofec_ready !== 1'b0) begin
      if ($realtime > limit) begin
        fail("ofec_ready did not fall");
        return;
      end
      @(ofec_ready or negedge clk_core);
    end
    fall_edge = $realtime;
    apb_edge = same_apb_rise < fall_edge ? same_apb_rise : same_apb_rise - APB_PERIOD;
  endtask

  task automatic same_underrun(output realtime apb_edge);
    realtime fall_edge;
    encoder_seen_low = 1'b0;
    encoder_mode = ENCODER_BURST_TO_RISE;
    same_wait_fall(fall_edge, apb_edge);
  endtask

  task automatic same_recover();
    wait_ready(1'b1, 3000.0, "restart after a case");
    wait_rows(1, 1000.0);
  endtask

  // ==========================================================================
  // Register writes and reads against an underrun
  // ==========================================================================

  // P(k) is the k-th clk_apb edge after the underrun. The count and the
  // IRQ bit change at P(3), STATUS.READY at P(2).
  task automatic same_registers();
    realtime     p;
    logic [31:0] data;

    apb_write(REG_UNDERRUN_COUNT, 32'h0);
    apb_write(REG_IRQ_STATUS, 32'hF);

    // Read in the cycle of the count, and after it
    same_underrun(p);
    same_expect(p + 30.0, REG_UNDERRUN_COUNT, 32'd0, 32'hFFFF, "count read at its own edge");
    same_expect(p + 50.0, REG_UNDERRUN_COUNT, 32'd1, 32'hFFFF, "count read after its edge");
    same_recover();

    // Counter clear one cycle early, in the same cycle, one cycle late
    same_underrun(p);
    same_apb(p + 10.0, 1'b1, REG_UNDERRUN_COUNT, 32'hFFFF_FFFF, data);
    same_expect(p + 30.0, REG_UNDERRUN_COUNT, 32'd0, 32'hFFFF, "count after an early clear");
    same_recover();
    apb_expect(REG_UNDERRUN_COUNT, 32'd1);

    same_underrun(p);
    same_apb(p + 20.0, 1'b1, REG_UNDERRUN_COUNT, 32'h0, data);
    same_expect(p + 40.0, REG_UNDERRUN_COUNT, 32'd1, 32'hFFFF, "count after a clear in its cycle");
    same_recover();
    apb_expect(REG_UNDERRUN_COUNT, 32'd1);

    same_underrun(p);
    same_apb(p + 30.0, 1'b1, REG_UNDERRUN_COUNT, 32'h0, data);
    same_expect(p + 50.0, REG_UNDERRUN_COUNT, 32'd0, 32'hFFFF, "count after a late clear");
    same_recover();
    apb_expect(REG_UNDERRUN_COUNT, 32'd0);

    // W1C one cycle early, in the same cycle, one cycle late
    same_underrun(p);
    same_apb(p + 10.0, 1'b1, REG_IRQ_STATUS, 32'h4, data);
    same_expect(p + 30.0, REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ bit after an early clear");
    same_recover();
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);

    same_underrun(p);
    same_apb(p + 20.0, 1'b1, REG_IRQ_STATUS, 32'h4, data);
    same_expect(p + 40.0, REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ bit after a clear in its cycle");
    same_recover();
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);

    same_underrun(p);
    same_apb(p + 30.0, 1'b1, REG_IRQ_STATUS, 32'h4, data);
    same_expect(p + 50.0, REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ bit after a late clear");
    same_recover();
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);

    // STATUS.READY read in the cycle it changes, and one cycle later
    same_underrun(p);
    same_expect(p + 20.0, REG_STATUS, 32'h2, 32'h2, "STATUS read at the READY edge");
    same_expect(p + 40.0, REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ bit read after its edge");
    same_recover();

    same_underrun(p);
    same_expect(p + 30.0, REG_STATUS, 32'h0, 32'h2, "STATUS read after the READY edge");
    same_recover();

    check_counters(-1, -1, 5);
    apb_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // ==========================================================================
  // Line down against requests, a W1C write and configuration writes
  // ==========================================================================

  // The line falls inside a run of 27 requests, so requests are sampled at
  // every edge around the fall. Four overhead registers each get two writes
  // while the line is down, the second one gap cycles after the first. The
  // copy to clk_core repeats every 4 clk_apb cycles with these clocks, so
  // the four pairs start at every phase of it. Rows after the line comes
  // back must carry the second values only.
  task automatic same_line_down(input int clear_offset, input int gap, input logic [31:0] salt);
    localparam int CAPTURE = 16;
    logic         request [CAPTURE];
    logic         ready [CAPTURE];
    logic         sob [CAPTURE];
    logic         sor [CAPTURE];
    logic [511:0] lanes [CAPTURE];
    realtime      fall_edge;
    realtime      p;
    logic [31:0]  data;
    logic [31:0]  first_value;
    logic [31:0]  second_value;
    int           fall_index;
    int           gaps_before;
    int           edge_index;

    while (encoder_phase != 3 || encoder_mode != ENCODER_PATTERN)
      @(negedge clk_core);

    fork
      begin
        for (int k = 0; k < CAPTURE; k++) begin
          @(negedge clk_core);
          request[k] = ofec_req;
          ready[k] = ofec_ready;
          sob[k] = ofec_sob;
          sor[k] = ofec_sor;
          lanes[k] = {ofec_lane1, ofec_lane0};
        end
      end
      begin
        repeat (3) @(negedge clk_core);
        #(0.25);
        line_up = 1'b0;
        expect_ready_low(1'b1);
        same_wait_fall(fall_edge, p);
        same_apb(p + 20.0 + 10.0 * clear_offset, 1'b1, REG_IRQ_STATUS, 32'h8, data);
      end
    join

    // Requests at the three edges up to the fall return no step
    fall_index = -1;
    for (int k = 0; k < CAPTURE; k++) begin
      if (fall_index < 0 && ready[k] === 1'b0)
        fall_index = k;
    end
    if (fall_index < 3 || fall_index + 4 > CAPTURE) begin
      fail($sformatf("line-down case: ofec_ready fell at capture %0d", fall_index));
    end else begin
      if (!(request[fall_index - 2] && request[fall_index - 1] && request[fall_index]))
        fail("line-down case: no request at each of the three edges up to the fall");
      for (int k = fall_index; k < fall_index + 4; k++) begin
        if (sob[k] !== 1'b0 || sor[k] !== 1'b0 || lanes[k] !== lanes[fall_index - 1])
          fail($sformatf("line-down case: step returned %0d edges after ofec_ready fell", k - fall_index));
      end
    end

    // Two writes to each overhead register, one pair per phase of the copy
    for (int j = 0; j < 4; j++) begin
      first_value = 32'hA000_0000 ^ salt ^ 32'(j);
      second_value = 32'hB000_0000 ^ salt ^ 32'(j << 8);
      same_apb(p + 70.0 + 90.0 * j, 1'b1, REG_OH0 + 12'(4 * j), first_value, data);
      same_apb(p + 70.0 + 90.0 * j + 10.0 * gap, 1'b1, REG_OH0 + 12'(4 * j), second_value, data);
      oh_now[32*j +: 32] = second_value;
      oh_before_ok[j] = 1'b0;
    end

    wait_ns(100.0);
    apb_read(REG_IRQ_STATUS, data);
    if (data[IRQ_LINE_DOWN] !== (clear_offset <= 0))
      fail($sformatf("IRQ_STATUS.LINE_DOWN is %b after a clear %0d cycles from its edge",
                     data[IRQ_LINE_DOWN], clear_offset));
    apb_write(REG_IRQ_STATUS, 32'hF);

    // First entry after the line returns
    gaps_before = monitor_seq_gaps;
    expect_ready_low(1'b0);
    line_up = 1'b1;
    wait_ready(1'b1, 3000.0, "line up after a line-down case");
    wait_rows(2, 1000.0);
    if (monitor_seq_gaps != gaps_before + 1)
      fail($sformatf("line-down case: %0d gaps in the entries", monitor_seq_gaps - gaps_before));
    if (!same_edge_of_seq.exists(monitor_first_seq)) begin
      fail($sformatf("first entry %0d after line up was never offered", monitor_first_seq));
    end else begin
      edge_index = same_edge_of_seq[monitor_first_seq] - same_line_up_edge;
      $display("NOTE %0.1f ns first entry after line up sampled at clk_host edge %0d", $realtime, edge_index);
      if (edge_index <= LINE_UP_DROP_EDGES || edge_index > LINE_UP_TAKE_EDGE)
        fail($sformatf("first entry after line up sampled at clk_host edge %0d", edge_index));
    end
  endtask

  // ==========================================================================
  // Host entries against each reset
  // ==========================================================================

  // The monitor checks several entries at one edge, so the first entry
  // after the gap is found by counting back from the last one. The error
  // entries of the underflow that follows the flush separate it from the
  // entries before the reset.
  task automatic same_host_reset(input real delay_ns);
    int      assert_edge;
    int      gaps_before;
    int      errors_before;
    int      before_gap;
    int      entries_before;
    int      after_gap;
    int      edge_index;
    realtime limit;

    #(delay_ns);
    gaps_before = monitor_seq_gaps;
    errors_before = monitor_entries_error;
    assert_edge = same_host_edges;
    pulse_host_reset(HOST_RESET_MIN_NS, 1'b1);

    before_gap = -1;
    limit = $realtime + 1500.0;
    while (monitor_seq_gaps == gaps_before && $realtime < limit) begin
      @(posedge clk_core);
      if (monitor_entries_error > errors_before && monitor_seq_gaps == gaps_before) begin
        before_gap = monitor_last_seq;
        entries_before = monitor_entries_ok;
      end
    end
    wait_rows(3, 1000.0);

    if (before_gap < 0) begin
      fail("host reset case: no error entries between the entries before and after the reset");
      return;
    end
    if (monitor_seq_gaps != gaps_before + 1)
      fail($sformatf("host reset case: %0d gaps in the entries", monitor_seq_gaps - gaps_before));
    if (!same_edge_of_seq.exists(before_gap) || same_edge_of_seq[before_gap] > assert_edge)
      fail($sformatf("host reset case: entry %0d, sampled in the reset, was delivered", before_gap));
    after_gap = monitor_last_seq - (monitor_entries_ok - entries_before) + 1;
    if (!same_edge_of_seq.exists(after_gap)) begin
      fail($sformatf("host reset case: entry %0d was never offered", after_gap));
    end else begin
      edge_index = same_edge_of_seq[after_gap] - same_host_release_edge;
      $display("NOTE %0.1f ns first entry after rst_host_n sampled at clk_host edge %0d", $realtime, edge_index);
      if (edge_index <= HOST_RESET_DROP_EDGES || edge_index > HOST_RESET_TAKE_EDGE)
        fail($sformatf("host reset case: first entry sampled at clk_host edge %0d", edge_index));
    end
  endtask

  // An overflow episode is counted when the FIFO fills before the flush
  // that follows the release, so a short reset may count one.
  task automatic same_core_reset(input real delay_ns, input real length_ns, input int overflow_least);
    int gaps_before;
    int edge_index;
    int overflow_before;
    int value;

    apb_read_value(REG_OVERFLOW_COUNT, overflow_before);
    #(delay_ns);
    gaps_before = monitor_seq_gaps;
    pulse_core_reset(length_ns, 1'b1);
    wait_ready(1'b1, 3000.0, "restart after a core reset case");
    wait_rows(3, 1000.0);

    if (monitor_seq_gaps != gaps_before + 1)
      fail($sformatf("core reset case: %0d gaps in the entries", monitor_seq_gaps - gaps_before));
    if (!same_edge_of_seq.exists(monitor_first_seq)) begin
      fail($sformatf("core reset case: entry %0d was never offered", monitor_first_seq));
    end else begin
      edge_index = same_edge_of_seq[monitor_first_seq] - same_core_release_edge;
      $display("NOTE %0.1f ns first entry after rst_core_n sampled at clk_host edge %0d", $realtime, edge_index);
      if (edge_index <= CORE_RESET_DROP_EDGES || edge_index > CORE_RESET_TAKE_EDGE)
        fail($sformatf("core reset case: first entry sampled at clk_host edge %0d", edge_index));
    end
    apb_read_value(REG_OVERFLOW_COUNT, value);
    $display("NOTE %0.1f ns OVERFLOW_COUNT %0d after a core reset of %0.0f ns", $realtime, value, length_ns);
    if (value < overflow_before + overflow_least || value > overflow_before + 1)
      fail($sformatf("core reset case: OVERFLOW_COUNT %0d after %0d", value, overflow_before));
  endtask

  task automatic same_apb_reset();
    realtime     p;
    logic [31:0] data;
    int          gaps_before;
    int          enable_edge;
    int          edge_index;

    pulse_apb_reset(APB_RESET_MIN_CYCLES);
    expect_ready_low(1'b1);
    wait_ns(200.0);
    apb_expect(REG_IRQ_STATUS, 32'h8);
    check_counters(0, 0, 0);
    configure(32'h5A3E_0001, 32'h5A3E_0002, 32'h5A3E_0003, 32'h5A3E_0004);
    apb_write(REG_IRQ_STATUS, 32'hF);
    expect_ready_low(1'b0);
    gaps_before = monitor_seq_gaps;
    p = same_apb_rise + 20.0;
    same_apb(p, 1'b1, REG_CTRL, 32'h1, data);
    enable_edge = same_host_edges;
    wait_ready(1'b1, 3000.0, "enable after a register reset case");
    wait_rows(2, 1000.0);
    if (monitor_seq_gaps != gaps_before + 1)
      fail($sformatf("register reset case: %0d gaps in the entries", monitor_seq_gaps - gaps_before));
    if (!same_edge_of_seq.exists(monitor_first_seq)) begin
      fail($sformatf("register reset case: entry %0d was never offered", monitor_first_seq));
    end else begin
      edge_index = same_edge_of_seq[monitor_first_seq] - enable_edge;
      $display("NOTE %0.1f ns first entry after CTRL.ENABLE sampled at clk_host edge %0d", $realtime, edge_index);
      if (edge_index <= LINE_UP_DROP_EDGES || edge_index > LINE_UP_TAKE_EDGE)
        fail($sformatf("register reset case: first entry sampled at clk_host edge %0d", edge_index));
    end
  endtask

  // ==========================================================================
  // Core reset just before a request edge
  // ==========================================================================

  // Eight requests follow an idle gap, and rst_core_n falls lead_ns before
  // the fifth of their edges (E). ofec_ready must be 0 from the fall, so the
  // request sampled at E is ignored. The reset clears the lane ports, so
  // the requests at the two edges before E return no step either.
  task automatic same_core_reset_request(input real lead_ns);
    realtime request_edge;
    realtime fall_time;
    int      boundary;
    int      rises_before;

    encoder_mode = ENCODER_OFF;
    repeat (40) @(negedge clk_core);
    if (ofec_ready !== 1'b1)
      fail("core reset request case: ofec_ready low before the case");
    boundary = host_seq_next;
    rises_before = monitor_rises;
    encoder_mode = ENCODER_HOLD;
    request_edge = $realtime + core_period / 2.0 + 4.0 * core_period;

    // The request changes 100 ps after a falling edge, so the monitor
    // never reads it at the edge at which it is driven.
    fork
      begin
        #(0.1);
        ofec_req = 1'b1;
        #(8.0 * core_period);
        ofec_req = 1'b0;
      end
      begin
        #(request_edge - lead_ns - $realtime);
        fall_time = $realtime;
        fork
          pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
        join_none
        #(0.05);
        if (ofec_ready !== 1'b0)
          fail($sformatf("ofec_ready is %b 50 ps after rst_core_n fell", ofec_ready));
        #(request_edge - 0.05 - $realtime);
        if (ofec_ready !== 1'b0)
          fail($sformatf("ofec_ready is %b 50 ps before the request edge, %0.0f ps after rst_core_n fell",
                         ofec_ready, 1000.0 * ($realtime - fall_time)));

        // Ports after E to E + 4
        #(0.55);
        for (int k = 0; k < 5; k++) begin
          if (ofec_sob !== 1'b0 || ofec_sor !== 1'b0 || ofec_lane0 !== '0 || ofec_lane1 !== '0)
            fail($sformatf("core reset %0.0f ps before a request: step returned at E + %0d", 1000.0 * lead_ns, k));
          #(core_period);
        end
      end
    join

    encoder_mode = ENCODER_PATTERN;
    while (rst_core_n !== 1'b1)
      @(negedge clk_core);
    recover_after(1, boundary, rises_before, "core reset before a request edge");
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic test_same_cycle();
    same_watch = 1'b1;
    default_start();
    allow_error = 1'b1;
    consecutive = 1'b0;
    wait_rows(2, 1000.0);

    allow_fall = 1'b1;
    strict_fall = 1'b1;
    same_registers();
    strict_fall = 1'b0;

    same_line_down(0, 2, 32'h0000_1111);
    same_line_down(1, 3, 32'h0000_2222);
    allow_fall = 1'b0;

    for (int phase = 0; phase < 4; phase++)
      same_host_reset(0.31 * phase);

    allow_fall = 1'b1;
    for (int phase = 0; phase < 3; phase++)
      same_core_reset(0.37 * phase, CORE_RESET_MIN_NS, 0);

    // A core reset that outlasts the FIFO fills it from the host side.
    same_core_reset(0.0, 200.0, 1);
    apb_expect(REG_IRQ_STATUS, 32'h1, 32'h1);

    same_apb_reset();
    check_counters(0, 0, 0);

    same_core_reset_request(0.2);
    same_core_reset_request(0.45);
    same_core_reset_request(0.7);
    allow_fall = 1'b0;
    same_watch = 1'b0;
  endtask
