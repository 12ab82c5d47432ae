// ============================================================================
// vfa_tb.sv
// Self-checking top-level testbench of vihren_fa
// ============================================================================

`timescale 1ns/1ps

module vfa_tb;
  import vfa_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real HOST_PERIOD = 1.2403;
  localparam real APB_PERIOD  = 10.0;

  real  core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_apb = 1'b0;
  logic host_clock_on = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period > 0.0)
      core_period = period;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // A stopped host clock rests low, so its last edge is a falling one.
  initial begin
    forever begin
      #(HOST_PERIOD / 2.0);
      if (clk_host)
        clk_host = 1'b0;
      else if (host_clock_on)
        clk_host = 1'b1;
    end
  end

  initial begin
    forever #(APB_PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  realtime core_rise_time = 0.0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         rst_core_n = 1'b1;
  logic         rst_host_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         host_valid = 1'b0;
  logic [256:0] host_blk0 = '0;
  logic [256:0] host_blk1 = '0;
  logic         ofec_req = 1'b0;
  wire  [255:0] ofec_lane0;
  wire  [255:0] ofec_lane1;
  wire          ofec_sob;
  wire          ofec_sor;
  wire          ofec_ready;
  logic         line_up = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
  // Scoreboard
  // ==========================================================================

  int           host_seq_next = 0;
  logic         allow_error = 1'b0;
  logic         consecutive = 1'b1;
  logic         allow_fall = 1'b0;
  logic         strict_fall = 1'b0;
  logic [127:0] oh_now = '0;
  logic [127:0] oh_before = '0;
  logic [3:0]   oh_before_ok = '0;
  realtime      oh_change_time [4] = '{0.0, 0.0, 0.0, 0.0};
  int           boundary_seq = 0;
  logic         boundary_armed = 1'b0;
  int           early_offers = 0;
  logic         backlog_watch = 1'b0;

  int           monitor_errors;
  int           monitor_steps;
  int           monitor_rows_done;
  int           monitor_row;
  int           monitor_step;
  int           monitor_multiframe_starts;
  int           monitor_entries_ok;
  int           monitor_entries_error;
  int           monitor_error_runs;
  int           monitor_seq_gaps;
  int           monitor_last_seq;
  int           monitor_rises;
  int           monitor_falls;
  int           monitor_first_seq;
  int           monitor_old_after;
  int           monitor_vector_steps;
  int           monitor_seq_before_run;
  int           monitor_worst_backlog;
  longint       monitor_figure_bits;
  longint       monitor_figure_ps;
  logic [255:0] monitor_gap_log;

  vfa_tb_monitor u_monitor (
    .clk_core                  (clk_core),
    .rst_core_n                (rst_core_n),
    .ofec_req                  (ofec_req),
    .ofec_ready                (ofec_ready),
    .ofec_sob                  (ofec_sob),
    .ofec_sor                  (ofec_sor),
    .ofec_lane0                (ofec_lane0),
    .ofec_lane1                (ofec_lane1),
    .host_seq_next             (host_seq_next),
    .allow_error               (allow_error),
    .consecutive               (consecutive),
    .allow_fall                (allow_fall),
    .strict_fall               (strict_fall),
    .oh_now                    (oh_now),
    .oh_before                 (oh_before),
    .oh_before_ok              (oh_before_ok),
    .boundary_seq              (boundary_seq),
    .boundary_armed            (boundary_armed),
    .early_offers              (early_offers),
    .backlog_watch             (backlog_watch),
    .errors                    (monitor_errors),
    .steps                     (monitor_steps),
    .rows_done                 (monitor_rows_done),
    .row_index                 (monitor_row),
    .step_index                (monitor_step),
    .multiframe_starts         (monitor_multiframe_starts),
    .entries_ok                (monitor_entries_ok),
    .entries_error             (monitor_entries_error),
    .error_runs                (monitor_error_runs),
    .seq_gaps                  (monitor_seq_gaps),
    .last_seq                  (monitor_last_seq),
    .rises                     (monitor_rises),
    .falls                     (monitor_falls),
    .first_seq_after_rise      (monitor_first_seq),
    .old_after_boundary        (monitor_old_after),
    .vector_steps              (monitor_vector_steps),
    .seq_before_run            (monitor_seq_before_run),
    .worst_backlog             (monitor_worst_backlog),
    .figure_bits               (monitor_figure_bits),
    .figure_ps                 (monitor_figure_ps),
    .gap_log                   (monitor_gap_log)
  );

  // An overhead word written during traffic may show its old value until
  // the copy to clk_core and the next row start have passed.
  localparam real OH_SETTLE_NS = 1000.0;

  always @(negedge clk_core) begin
    for (int j = 0; j < 4; j++) begin
      if (oh_before_ok[j] && $realtime > oh_change_time[j] + OH_SETTLE_NS)
        oh_before_ok[j] <= 1'b0;
    end
  end

  // ==========================================================================
  // Offers older than the run window
  // ==========================================================================

  // An entry taken by the gearbox is on the lanes within 176 cycles
  // (specification section 3.11), plus 12 cycles of in-order row assembly
  // in the monitor, two encoder pauses and about 10 ns for the write
  // pointer to cross. An entry offered more than RUN_WINDOW_NS before a run
  // of error entries shows up was therefore in the FIFO when the first
  // entry of that run was taken, and no such entry may be left undelivered.
  localparam real RUN_WINDOW_NS = 250.0;

  realtime offer_time [$];
  int      offer_seq [$];

  always @(posedge clk_host) begin
    if (backlog_watch && host_valid === 1'b1) begin
      offer_time.push_back($realtime);
      offer_seq.push_back(int'(seq_of({host_blk1, host_blk0})));
    end
  end

  always @(negedge clk_core) begin
    if (!backlog_watch) begin
      offer_time.delete();
      offer_seq.delete();
    end
    while (offer_time.size() > 0 && offer_time[0] < $realtime - RUN_WINDOW_NS) begin
      early_offers = offer_seq[0] + 1;
      void'(offer_time.pop_front());
      void'(offer_seq.pop_front());
    end
  end

  // ==========================================================================
  // Ready watch
  // ==========================================================================

  // While the line is held down, or clk_host is stopped after a core reset,
  // ofec_ready must stay low once the cause has had time to reach clk_core.
  logic    hold_down = 1'b0;
  realtime hold_down_since = 0.0;

  task automatic expect_ready_low(input logic active);
    hold_down = active;
    hold_down_since = $realtime;
  endtask

  always @(negedge clk_core) begin
    if (hold_down && $realtime > hold_down_since + 100.0 && ofec_ready !== 1'b0)
      fail("ofec_ready high where it must stay low");
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  string      test_name = "workload";
  int         seed = 1;
  logic [63:0] random_state = 64'h0;
  int         bench_errors = 0;
  int         message_count = 0;

  function automatic void fail(input string text);
    bench_errors++;
    message_count++;
    if (message_count <= 40)
      $display("ERROR %0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value;
    value = next_random(random_state);
    return int'(value % 64'(limit));
  endfunction

  task automatic finish_run();
    $display("SUMMARY %s: steps %0d rows %0d multiframes %0d entries %0d error entries %0d in %0d runs gaps %0d ready rises %0d falls %0d",
             test_name, monitor_steps, monitor_rows_done, monitor_multiframe_starts, monitor_entries_ok, monitor_entries_error,
             monitor_error_runs, monitor_seq_gaps, monitor_rises, monitor_falls);
    $display("SUMMARY %s: bench errors %0d monitor errors %0d", test_name, bench_errors, monitor_errors);
    if (bench_errors == 0 && monitor_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Host driver
  // ==========================================================================

  typedef enum int {HOST_IDLE, HOST_RATE, HOST_HOLD} host_mode_t;

  localparam int MAX_FILE_ENTRIES = 1024;

  host_mode_t host_mode = HOST_IDLE;
  longint     host_start_ps = 0;
  longint     host_row_ps = 128000;
  int         host_epoch_count = 0;
  int         host_limit = -1;
  logic       host_from_file = 1'b0;
  int         file_entry_count = 0;
  entry_t     file_entry [MAX_FILE_ENTRIES];

  function automatic entry_t host_entry(input int seq);
    if (host_from_file)
      return file_entry[seq];
    return entry_of(32'(seq));
  endfunction

  // Valid follows the payload rate of 100 entries per 128 ns by counting
  // the entries due since the last restart of the rate.
  task automatic host_rate(input longint row_ps, input int limit = -1);
    host_row_ps = row_ps;
    host_limit = limit;
    host_start_ps = longint'($realtime * 1000.0);
    host_epoch_count = 0;
    host_mode = HOST_RATE;
  endtask

  task automatic host_drive_entry();
    entry_t entry;
    entry = host_entry(host_seq_next);
    host_valid <= 1'b1;
    host_blk0 <= entry[256:0];
    host_blk1 <= entry[513:257];
    host_seq_next++;
  endtask

  // Idle cycles carry entries that are never offered, so a design that
  // takes an entry without valid delivers a sequence number out of range.
  task automatic host_drive_idle();
    entry_t poison;
    poison = entry_of(32'h8000_0000 | 32'(host_seq_next));
    host_valid <= 1'b0;
    host_blk0 <= poison[256:0];
    host_blk1 <= poison[513:257];
  endtask

  always @(negedge clk_host) begin
    longint now_ps;
    longint due;
    if (host_mode == HOST_RATE) begin
      now_ps = longint'($realtime * 1000.0);
      due = (now_ps - host_start_ps) * 100 / host_row_ps;
      if (longint'(host_epoch_count) < due && host_epoch_count != host_limit &&
          !(host_from_file && host_seq_next >= file_entry_count)) begin
        host_drive_entry();
        host_epoch_count++;
      end else begin
        host_drive_idle();
      end
    end else if (host_mode == HOST_IDLE) begin
      host_drive_idle();
    end
  end

  task automatic read_entry_file();
    int     handle;
    string  line;
    block_t blk0_value;
    block_t blk1_value;
    handle = $fopen("tests/cases/frame_entries.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/frame_entries.hex");
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%h %h", blk1_value, blk0_value) != 2) begin
        fail($sformatf("unparsed line in frame_entries.hex: %s", line));
        continue;
      end
      if (file_entry_count < MAX_FILE_ENTRIES)
        file_entry[file_entry_count] = {blk1_value, blk0_value};
      file_entry_count++;
    end
    $fclose(handle);
    if (file_entry_count == 0 || file_entry_count > MAX_FILE_ENTRIES)
      fail($sformatf("frame_entries.hex holds %0d entries", file_entry_count));
  endtask

  // ==========================================================================
  // Encoder driver
  // ==========================================================================

  typedef enum int {
    ENCODER_OFF,
    ENCODER_PATTERN,
    ENCODER_BURST,
    ENCODER_BURST_TO_RISE,
    ENCODER_FROM_READY,
    ENCODER_HOLD,
    ENCODER_SINGLE
  } encoder_mode_t;

  encoder_mode_t encoder_mode = ENCODER_OFF;
  int            encoder_phase = 0;
  logic          encoder_spread = 1'b0;
  logic          encoder_seen_low = 1'b0;
  int            encoder_limit = -1;
  logic          pause_enable = 1'b0;
  int            pause_cycles = 24;
  int            pause_left = 0;
  int            pause_row = -1;
  int            pause_count = 0;

  // Requests follow 27 of every 32 cycles, as one run of 27 or spread
  // evenly. A pause stops the pattern counter, so the rule still holds
  // across it. ENCODER_SINGLE makes encoder_limit single requests, one
  // every eighth cycle.
  always @(negedge clk_core) begin
    logic request;
    request = 1'b0;

    // First request in the first cycle with ofec_ready high
    if (encoder_mode == ENCODER_FROM_READY && ofec_ready === 1'b1) begin
      encoder_mode = ENCODER_PATTERN;
      encoder_phase = 0;
    end

    case (encoder_mode)
      ENCODER_PATTERN: begin
        if (pause_left > 0) begin
          pause_left--;
        end else if (pause_enable && monitor_rows_done != pause_row &&
                     monitor_step >= ROW_WORDS - 1 - (pause_count % 24)) begin
          pause_row = monitor_rows_done;
          pause_count++;
          pause_left = pause_cycles - 1;
        end else if (encoder_limit == 0) begin
          encoder_mode = ENCODER_OFF;
        end else begin
          if (encoder_spread)
            request = (encoder_phase * 27) % 32 < 27;
          else
            request = encoder_phase < 27;
          encoder_phase = (encoder_phase + 1) % 32;
          if (request && encoder_limit > 0)
            encoder_limit--;
        end
      end
      ENCODER_BURST: begin
        request = 1'b1;
      end
      ENCODER_SINGLE: begin
        if (encoder_limit == 0) begin
          encoder_mode = ENCODER_OFF;
        end else begin
          request = encoder_phase == 0;
          encoder_phase = (encoder_phase + 1) % 8;
          if (request)
            encoder_limit--;
        end
      end
      ENCODER_BURST_TO_RISE: begin
        request = 1'b1;
        if (!ofec_ready) begin
          encoder_seen_low = 1'b1;
        end else if (encoder_seen_low) begin
          encoder_mode = ENCODER_PATTERN;
          encoder_phase = 1;
        end
      end
      default: ;
    endcase
    if (encoder_mode != ENCODER_HOLD)
      ofec_req <= request;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input int max_waits);
    logic ready_seen;
    int   waits;
    @(negedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD / 2.0 - 0.5);
      ready_seen = apb_pready;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(negedge clk_apb);
      if (ready_seen === 1'b1)
        break;
      waits++;
      if (waits > max_waits) begin
        fail($sformatf("APB access to %h not completed after %0d wait states", address, waits));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic error_expected = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, data, rdata, slverr, 0);
    if (slverr !== error_expected)
      fail($sformatf("APB write to %h: pslverr %b, expected %b", address, slverr, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic error_expected = 1'b0);
    logic slverr;
    apb_access(1'b0, address, 32'h0, data, slverr, 0);
    if (slverr !== error_expected)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, slverr, error_expected));
    if ($isunknown(data))
      fail($sformatf("APB read of %h returned unknown bits", address));
    if (address == REG_FIFO_LEVEL && data > FIFO_ENTRIES)
      fail($sformatf("FIFO_LEVEL %0d above the %0d entries of the FIFO", data, FIFO_ENTRIES));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic apb_read_value(input logic [11:0] address, output int value);
    logic [31:0] data;
    apb_read(address, data);
    value = int'(data);
  endtask

  task automatic set_overhead(input int index, input logic [31:0] value, input logic live);
    oh_before[32*index +: 32] = oh_now[32*index +: 32];
    oh_before_ok[index] = live;
    oh_change_time[index] = $realtime;
    oh_now[32*index +: 32] = value;
    apb_write(REG_OH0 + 12'(4 * index), value);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The minimum lengths are 30 ns for rst_core_n and rst_host_n, which
  // covers four cycles of their own clock and three of clk_apb, and four
  // clk_apb cycles for rst_apb_n. Each reset is released at a falling edge
  // of its own clock.
  localparam real CORE_RESET_MIN_NS = 30.0;
  localparam real HOST_RESET_MIN_NS = 30.0;
  localparam int  APB_RESET_MIN_CYCLES = 4;

  // The resets fall before the first clock edge, so the reset synchronisers
  // see an edge on their asynchronous input whatever state they start in.
  task automatic power_up(input real core_ns, input real host_ns, input int apb_cycles);
    #(0.1);
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      begin
        #(core_ns);
        @(negedge clk_core);
        rst_core_n <= 1'b1;
      end
      begin
        #(host_ns);
        @(negedge clk_host);
        rst_host_n <= 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n <= 1'b1;
      end
    join
  endtask

  task automatic pulse_core_reset(input real length_ns, input logic request_after);
    rst_core_n = 1'b0;
    #(length_ns);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    if (request_after) begin
      encoder_mode = ENCODER_HOLD;
      ofec_req <= 1'b1;
      @(negedge clk_core);
      encoder_mode = ENCODER_PATTERN;
    end
  endtask

  task automatic pulse_host_reset(input real length_ns, input logic entry_after);
    host_mode_t saved_mode;
    rst_host_n = 1'b0;
    #(length_ns);
    @(negedge clk_host);
    rst_host_n <= 1'b1;
    if (entry_after) begin
      saved_mode = host_mode;
      host_mode = HOST_HOLD;
      host_drive_entry();
      @(negedge clk_host);
      host_mode = saved_mode;
    end
  endtask

  task automatic pulse_apb_reset(input int cycles);
    rst_apb_n = 1'b0;
    repeat (cycles) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n <= 1'b1;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_ready(input logic level, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    @(negedge clk_core);
    while (ofec_ready !== level) begin
      if ($realtime > limit) begin
        fail($sformatf("ofec_ready not %b within %0.0f ns (%s)", level, timeout_ns, what));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_rows(input int count, input real timeout_ns);
    int      target;
    realtime limit;
    target = monitor_rows_done + count;
    limit = $realtime + timeout_ns;
    while (monitor_rows_done < target) begin
      if ($realtime > limit) begin
        fail($sformatf("%0d rows not delivered within %0.0f ns", count, timeout_ns));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_seq(input int seq, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (monitor_last_seq < seq) begin
      if ($realtime > limit) begin
        fail($sformatf("no entry from %0d on delivered within %0.0f ns (%s)", seq, timeout_ns, what));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic check_counters(input int overflow, input int underflow, input int underrun);
    if (overflow >= 0)
      apb_expect(REG_OVERFLOW_COUNT, 32'(overflow));
    if (underflow >= 0)
      apb_expect(REG_UNDERFLOW_COUNT, 32'(underflow));
    if (underrun >= 0)
      apb_expect(REG_UNDERRUN_COUNT, 32'(underrun));
  endtask

  task automatic check_level(input int low, input int high, input string what);
    int level;
    apb_read_value(REG_FIFO_LEVEL, level);
    if (level < low || level > high)
      fail($sformatf("FIFO_LEVEL %0d outside %0d to %0d (%s)", level, low, high, what));
    else
      $display("NOTE %0.1f ns FIFO_LEVEL %0d (%s)", $realtime, level, what);
  endtask

  // A FIFO_LEVEL snapshot may be up to 1 us old, so a frozen level is
  // polled until it is in range or that time has passed.
  localparam real LEVEL_SNAPSHOT_NS = 1000.0;

  task automatic check_backlog(input string what);
    if (monitor_worst_backlog > 0)
      fail($sformatf("run of error entries while %0d of the entries offered over %0.0f ns before were undelivered (%s)",
                     monitor_worst_backlog, RUN_WINDOW_NS, what));
  endtask

  task automatic wait_level(input int low, input int high, input string what);
    int      level;
    realtime limit;
    limit = $realtime + LEVEL_SNAPSHOT_NS + 4.0 * APB_PERIOD;
    apb_read_value(REG_FIFO_LEVEL, level);
    while (level < low || level > high) begin
      if ($realtime > limit) begin
        fail($sformatf("FIFO_LEVEL %0d outside %0d to %0d after %0.0f ns (%s)", level, low, high,
                       LEVEL_SNAPSHOT_NS, what));
        return;
      end
      apb_read_value(REG_FIFO_LEVEL, level);
    end
    $display("NOTE %0.1f ns FIFO_LEVEL %0d (%s)", $realtime, level, what);
  endtask

  task automatic check_irq_pin(input logic expected);
    repeat (3) @(negedge clk_apb);
    if (apb_irq !== expected)
      fail($sformatf("apb_irq is %b, expected %b", apb_irq, expected));
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic configure(input logic [31:0] oh0, input logic [31:0] oh1,
                           input logic [31:0] oh2, input logic [31:0] oh3);
    set_overhead(0, oh0, 1'b0);
    set_overhead(1, oh1, 1'b0);
    set_overhead(2, oh2, 1'b0);
    set_overhead(3, oh3, 1'b0);
  endtask

  task automatic default_start();
    power_up(40.0, 40.0, 5);
    configure(32'hC0DE_0001 ^ 32'(seed), 32'h5A5A_0F0F, 32'h8001_7FFE, 32'h1234_ABCD);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    host_rate(128000);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 3000.0, "start-up");
  endtask

  // ==========================================================================
  // Workload: clean traffic over two whole multiframes
  // ==========================================================================

  task automatic test_workload();
    real gbps;
    default_start();
    while (monitor_multiframe_starts < 3) begin
      if ($realtime > 30000.0) begin
        fail("two whole multiframes not delivered");
        break;
      end
      @(negedge clk_core);
    end
    check_counters(0, 0, 0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_STATUS, 32'h7);
    check_level(3, 45, "steady traffic");
    if (monitor_figure_ps > 0)
      gbps = real'(monitor_figure_bits) / (real'(monitor_figure_ps) / 1000.0);
    else
      gbps = 0.0;
    $display("FIGURE payload_gbps %0.4f", gbps);
    if (gbps < 401.56)
      fail($sformatf("payload rate %0.4f Gb/s", gbps));
  endtask

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  task automatic test_vectors();
    power_up(40.0, 40.0, 5);
    host_from_file = 1'b1;
    read_entry_file();
    configure(32'h0123_4567, 32'h89AB_CDEF, 32'hDEAD_BEEF, 32'h0BAD_F00D);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    wait_ns(200.0);
    host_rate(128000);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 3000.0, "start-up");
    while (monitor_vector_steps < 432) begin
      if ($realtime > 6000.0) begin
        fail($sformatf("only %0d of 432 vector steps delivered", monitor_vector_steps));
        break;
      end
      @(negedge clk_core);
    end
    if (monitor_entries_ok < 398)
      fail($sformatf("only %0d entries matched frame_entries.hex", monitor_entries_ok));
  endtask

  // ==========================================================================
  // Encoder stall: FIFO fills, overflow episode, recovery
  // ==========================================================================

  // With the encoder stalled the level is frozen, so the end of an episode
  // is tested exactly: offers are dropped while the level is above
  // START_LEVEL and taken again once it is at START_LEVEL. The drain
  // leaves a level between 8 and START_LEVEL_MAX, so that START_LEVEL can
  // be set to it.
  localparam int DRAIN_REQUESTS = 48;

  task automatic test_stalls();
    int status;
    int frozen;
    int resume_seq;
    default_start();
    allow_error = 1'b0;
    consecutive = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'hF);
    wait_rows(4, 2000.0);
    check_level(3, 45, "before the stall");

    encoder_mode = ENCODER_OFF;
    wait_ns(1500.0);
    check_level(64, 64, "during the stall");
    apb_expect(REG_STATUS, 32'h17, 32'h17);
    apb_expect(REG_IRQ_STATUS, 32'h1);
    check_irq_pin(1'b1);
    if (ofec_ready !== 1'b1)
      fail("ofec_ready fell during an encoder stall");

    // Drain about 46 entries with the host silent, then freeze again.
    host_mode = HOST_IDLE;
    encoder_limit = DRAIN_REQUESTS;
    encoder_mode = ENCODER_PATTERN;
    wait_ns(1500.0);
    apb_read_value(REG_FIFO_LEVEL, frozen);
    $display("NOTE %0.1f ns FIFO_LEVEL %0d after %0d requests", $realtime, frozen, DRAIN_REQUESTS);
    if (frozen < 8 || frozen > int'(START_LEVEL_MAX)) begin
      fail($sformatf("FIFO_LEVEL %0d after %0d requests from full", frozen, DRAIN_REQUESTS));
      frozen = 16;
    end
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_OVERFLOW_ACTIVE])
      fail("overflow episode ended above START_LEVEL");

    apb_write(REG_START_LEVEL, 32'(frozen - 1));
    wait_ns(200.0);
    host_rate(128000, 10);
    wait_ns(1500.0);
    check_level(frozen, frozen, "offers above START_LEVEL");
    check_counters(1, 0, 0);

    apb_write(REG_START_LEVEL, 32'(frozen));
    wait_ns(200.0);
    resume_seq = host_seq_next;
    host_rate(128000, 80);
    wait_ns(1500.0);
    check_level(64, 64, "offers at START_LEVEL");
    check_counters(2, 0, 0);

    apb_write(REG_START_LEVEL, START_LEVEL_RESET);
    wait_ns(200.0);
    host_rate(128000);
    encoder_limit = -1;
    encoder_mode = ENCODER_PATTERN;
    wait_rows(16, 3000.0);
    check_level(3, 45, "after the stall");
    apb_read_value(REG_STATUS, status);
    if (status[STATUS_OVERFLOW_ACTIVE])
      fail("overflow episode still active after recovery");
    check_counters(2, 0, 0);
    if (monitor_gap_log[32 +: 32] != 32'(resume_seq))
      fail($sformatf("entry %0d follows the first dropped run, expected %0d",
                     monitor_gap_log[32 +: 32], resume_seq));
    if (monitor_gap_log[64 +: 32] != 32'(resume_seq + 63 - frozen))
      fail($sformatf("entry %0d ends the taken run, expected %0d",
                     monitor_gap_log[64 +: 32], resume_seq + 63 - frozen));

    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    check_irq_pin(1'b0);
    apb_write(REG_OVERFLOW_COUNT, 32'h1234);
    check_counters(0, 0, 0);

    // A register reset must return the write side to a START_LEVEL of 24,
    // so offers at a frozen level between 1 and 24 are taken again.
    apb_write(REG_START_LEVEL, 32'd1);
    wait_ns(200.0);
    allow_fall = 1'b1;
    pulse_apb_reset(APB_RESET_MIN_CYCLES);
    expect_ready_low(1'b1);
    wait_ns(300.0);
    expect_ready_low(1'b0);
    configure(32'h0F1E_2D3C, 32'h4B5A_6978, 32'h8796_A5B4, 32'hC3D2_E1F0);
    apb_write(REG_CTRL, 32'h1);
    wait_ready(1'b1, 3000.0, "enable after a register reset");
    allow_fall = 1'b0;
    wait_rows(2, 1000.0);
    encoder_mode = ENCODER_OFF;
    wait_ns(1500.0);
    check_level(64, 64, "second stall");
    host_mode = HOST_IDLE;
    encoder_limit = DRAIN_REQUESTS;
    encoder_mode = ENCODER_PATTERN;
    wait_ns(1500.0);
    apb_read_value(REG_FIFO_LEVEL, frozen);
    if (frozen < 8 || frozen > int'(START_LEVEL_RESET))
      fail($sformatf("FIFO_LEVEL %0d after %0d requests from full", frozen, DRAIN_REQUESTS));
    host_rate(128000, 10);
    wait_ns(1500.0);
    check_level(frozen + 10, frozen + 10, "offers at or below the reset START_LEVEL");
    host_rate(128000);
    encoder_limit = -1;
    encoder_mode = ENCODER_PATTERN;
    wait_rows(4, 2000.0);

    limit_traffic(1'b0);
    limit_traffic(1'b1);
  endtask

  // ==========================================================================
  // START_LEVEL at its limit, nominal rates from power-up
  // ==========================================================================

  // The largest START_LEVEL must still keep the peak level below a full
  // FIFO at the nominal rates, with either request pattern. Every entry
  // offered must come out once and in order.
  task automatic limit_traffic(input logic spread);
    int    limit;
    int    boundary;
    int    entries_before;
    int    status;
    string pattern;

    pattern = spread ? "spread" : "burst";
    allow_fall = 1'b1;
    host_mode = HOST_IDLE;
    encoder_mode = ENCODER_OFF;
    power_up(40.0, 40.0, 5);
    configure(32'h11A1_0000 ^ 32'(spread), 32'h22B2_0000, 32'h33C3_0000, 32'h44D4_0000);
    apb_write(REG_START_LEVEL, 32'd63);
    apb_read_value(REG_START_LEVEL, limit);
    $display("NOTE %0.1f ns START_LEVEL stores %0d for a write of 63", $realtime, limit);
    apb_write(REG_IRQ_ENABLE, 32'hF);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);

    // Offers start well after H(16), so the first one must come out first.
    wait_ns(100.0);
    allow_error = 1'b0;
    consecutive = 1'b1;
    boundary = host_seq_next;
    host_rate(128000);
    encoder_spread = spread;
    encoder_mode = ENCODER_FROM_READY;
    wait_ready(1'b1, 4000.0, "start-up at the START_LEVEL limit");
    allow_fall = 1'b0;
    entries_before = monitor_entries_ok;
    wait_rows(2 * MULTIFRAME_ROWS, 2 * MULTIFRAME_ROWS * 200.0);

    if (monitor_first_seq != boundary)
      fail($sformatf("first entry at the START_LEVEL limit is %0d, expected %0d", monitor_first_seq, boundary));
    if (monitor_entries_ok - entries_before != 2 * MULTIFRAME_ENTRIES ||
        monitor_last_seq != boundary + 2 * MULTIFRAME_ENTRIES - 1)
      fail($sformatf("%0d entries up to %0d in two multiframes at the START_LEVEL limit, expected %0d up to %0d",
                     monitor_entries_ok - entries_before, monitor_last_seq, 2 * MULTIFRAME_ENTRIES,
                     boundary + 2 * MULTIFRAME_ENTRIES - 1));
    check_counters(0, 0, 0);
    apb_read_value(REG_IRQ_STATUS, status);
    if (status[IRQ_OVERFLOW] || status[IRQ_UNDERFLOW])
      fail($sformatf("IRQ_STATUS %h at the START_LEVEL limit, %s requests", status, pattern));
    check_irq_pin(1'b0);
    encoder_spread = 1'b0;
  endtask

  // ==========================================================================
  // Host loss: underflow episode, error entries, recovery
  // ==========================================================================

  task automatic test_host_loss();
    int status;
    power_up(40.0, 40.0, 5);
    configure(32'h0F0F_0F0F, 32'hF0F0_F0F0, 32'h0000_FFFF, 32'hFFFF_0000);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h2);

    // A host at half rate during start-up must not cause error entries.
    allow_error = 1'b0;
    host_rate(256000);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 4000.0, "start-up at half rate");
    host_rate(128000);
    wait_rows(4, 2000.0);
    if (monitor_entries_error != 0)
      fail("error entries before the host stopped");

    allow_error = 1'b1;
    host_mode = HOST_IDLE;
    wait_ns(1000.0);
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_UNDERFLOW_ACTIVE])
      fail("STATUS.UNDERFLOW_ACTIVE not set while the host is silent");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    check_irq_pin(1'b1);
    host_rate(128000);
    wait_rows(12, 3000.0);
    apb_read_value(REG_STATUS, status);
    if (status[STATUS_UNDERFLOW_ACTIVE])
      fail("STATUS.UNDERFLOW_ACTIVE still set after the host returned");
    check_level(3, 45, "after the first loss");
    check_counters(0, 1, 0);

    // The second episode ends at START_LEVEL_MAX.
    apb_write(REG_UNDERFLOW_COUNT, 32'h0);
    check_counters(0, 0, 0);
    apb_write(REG_START_LEVEL, START_LEVEL_MAX);
    wait_ns(200.0);
    host_mode = HOST_IDLE;
    wait_ns(300.0);
    host_rate(128000);
    wait_rows(12, 3000.0);
    check_counters(0, 1, 0);
    check_level(int'(START_LEVEL_MAX) - 18, int'(START_LEVEL_MAX) + 20, "after the second loss, START_LEVEL_MAX");
    if (monitor_error_runs != 2)
      fail($sformatf("%0d runs of error entries, expected 2", monitor_error_runs));
    if (monitor_entries_error == 0)
      fail("no error entries during host loss");

    underflow_dry();
    underflow_episodes();
    for (int single = 1; single >= 0; single--) begin
      underflow_resume(2, single);
      underflow_resume(12, single);
      underflow_resume(24, single);
    end
    underflow_random();
  endtask

  // ==========================================================================
  // Underflow episodes counted against the lane data
  // ==========================================================================

  task automatic underflow_start(input int start_level, input longint row_ps);
    allow_fall = 1'b1;
    host_mode = HOST_IDLE;
    encoder_mode = ENCODER_OFF;
    power_up(40.0, 40.0, 5);
    configure(32'h0EF1_0000 + 32'(start_level), 32'h0, 32'hFFFF_FFFF, 32'h1);
    apb_write(REG_START_LEVEL, 32'(start_level));
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    wait_ns(100.0);
    allow_error = 1'b0;
    consecutive = 1'b1;
    host_rate(row_ps);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 4000.0, "start-up for an underflow case");
    allow_fall = 1'b0;
  endtask

  // With START_LEVEL 1 the host runs 1% fast and then stops, so the FIFO
  // runs dry once and stays dry. The stop moves by a quarter of a row from
  // one start to the next, so the FIFO runs dry at every part of a row.
  task automatic underflow_dry();
    int runs_before;
    int errors_before;
    int count;
    for (int phase = 0; phase < 4; phase++) begin
      underflow_start(1, longint'(128000.0 / 1.01));
      runs_before = monitor_error_runs;
      wait_ns(3000.0 + 32.0 * phase);
      if (monitor_error_runs != runs_before)
        fail($sformatf("%0d runs of error entries with the host 1%% fast at START_LEVEL 1",
                       monitor_error_runs - runs_before));
      check_counters(0, 0, 0);

      errors_before = monitor_entries_error;
      allow_error = 1'b1;
      host_mode = HOST_IDLE;
      wait_ns(1000.0);
      apb_read_value(REG_UNDERFLOW_COUNT, count);
      $display("NOTE %0.1f ns UNDERFLOW_COUNT %0d after the host stopped, %0d error entries in %0d runs",
               $realtime, count, monitor_entries_error - errors_before, monitor_error_runs - runs_before);
      if (count != 1)
        fail($sformatf("UNDERFLOW_COUNT %0d after one underflow episode at START_LEVEL 1", count));
      if (monitor_error_runs != runs_before + 1 || monitor_entries_error - errors_before < 500)
        fail($sformatf("%0d error entries in %0d runs after the host stopped, expected one run",
                       monitor_entries_error - errors_before, monitor_error_runs - runs_before));
      apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
      check_counters(0, -1, 0);
    end
  endtask

  // With START_LEVEL 2 and the host at 70% of the payload rate, each
  // episode ends two host entries after it starts, so episodes follow each
  // other faster than a status handshake to clk_apb. Every run of error
  // entries on the lanes must be counted as one episode.
  task automatic underflow_episodes();
    int runs_before;
    int runs;
    int count;
    underflow_start(2, 128000);
    runs_before = monitor_error_runs;
    allow_error = 1'b1;
    wait_ns(1000.0);
    host_rate(longint'(128000.0 / 0.70));
    wait_ns(3000.0);
    host_rate(longint'(128000.0 / 1.02));
    wait_ns(2000.0);

    // The FIFO holds about 30 entries now, so stopping both sides leaves
    // every episode on the lanes.
    encoder_mode = ENCODER_OFF;
    host_mode = HOST_IDLE;
    wait_ns(1000.0);
    runs = monitor_error_runs - runs_before;
    apb_read_value(REG_UNDERFLOW_COUNT, count);
    $display("NOTE %0.1f ns UNDERFLOW_COUNT %0d for %0d runs of error entries", $realtime, count, runs);
    if (count != runs)
      fail($sformatf("UNDERFLOW_COUNT %0d for %0d runs of error entries on the lanes", count, runs));
    if (runs < 200)
      fail($sformatf("only %0d runs of error entries with the host at 70%%", runs));
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2);
    check_level(20, 45, "after the host at 102%");
    check_counters(0, -1, 0);
  endtask

  // ==========================================================================
  // Underflow episode ended while the writer waits
  // ==========================================================================

  // The FIFO runs dry and the encoder stops, so the writer waits at the
  // lead limit. Exactly START_LEVEL entries are then offered, and the
  // episode must end at the first word issued after requests resume. Every
  // one of those entries comes out in order before the next run of error
  // entries, which is a new episode. With single requests the FIFO still
  // holds entries when STATUS is read.
  task automatic underflow_resume(input int start_level, input logic single);
    int    runs_before;
    int    entries_before;
    int    refill_seq;
    int    singles;
    int    status;
    string variant;

    if (single)
      variant = $sformatf("START_LEVEL %0d, single requests", start_level);
    else
      variant = $sformatf("START_LEVEL %0d, 27 of 32", start_level);
    underflow_start(start_level, 128000);
    apb_write(REG_IRQ_ENABLE, 32'hF);
    runs_before = monitor_error_runs;
    backlog_watch = 1'b1;
    wait_ns(1000.0);

    // Host stops, FIFO runs dry
    allow_error = 1'b1;
    host_mode = HOST_IDLE;
    wait_ns(600.0);
    encoder_mode = ENCODER_OFF;
    wait_ns(200.0);
    refill_seq = host_seq_next;
    if (monitor_last_seq != refill_seq - 1)
      fail($sformatf("entry %0d delivered last before the encoder stopped, %0d offered (%s)",
                     monitor_last_seq, refill_seq, variant));
    if (monitor_error_runs != runs_before + 1)
      fail($sformatf("%0d runs of error entries after the FIFO ran dry, expected 1 (%s)",
                     monitor_error_runs - runs_before, variant));
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_UNDERFLOW_ACTIVE])
      fail($sformatf("STATUS.UNDERFLOW_ACTIVE clear with the FIFO dry (%s)", variant));
    check_counters(0, 1, 0);

    // Refill to START_LEVEL, one entry every second clk_host edge
    host_mode = HOST_HOLD;
    for (int k = 0; k < start_level; k++) begin
      @(negedge clk_host);
      host_drive_entry();
      @(negedge clk_host);
      host_drive_idle();
    end
    host_mode = HOST_IDLE;
    wait_level(start_level, start_level, $sformatf("refilled with the encoder stopped, %s", variant));
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_UNDERFLOW_ACTIVE])
      fail($sformatf("STATUS.UNDERFLOW_ACTIVE clear before a word was issued (%s)", variant));
    check_counters(0, 1, 0);
    entries_before = monitor_entries_ok;

    // Single requests, each letting the writer issue one word
    if (single) begin
      singles = start_level / 2 < 10 ? start_level / 2 : 10;
      encoder_phase = 0;
      encoder_limit = singles;
      encoder_mode = ENCODER_SINGLE;
      wait_ns(8.0 * core_period * singles + 50.0);
      wait_level(start_level - singles, start_level - singles + 1,
                 $sformatf("after the single requests, %s", variant));
      apb_read_value(REG_STATUS, status);
      if (status[STATUS_UNDERFLOW_ACTIVE])
        fail($sformatf("STATUS.UNDERFLOW_ACTIVE set after the single requests with entries in the FIFO (%s)",
                       variant));
      check_counters(0, 1, 0);
    end

    // Drain with the host idle
    encoder_phase = 0;
    encoder_limit = -1;
    encoder_mode = ENCODER_PATTERN;
    wait_ns(600.0);
    wait_level(0, 0, $sformatf("drained with the host idle, %s", variant));
    if (monitor_entries_ok - entries_before != start_level || monitor_last_seq != refill_seq + start_level - 1)
      fail($sformatf("%0d entries up to %0d delivered after the refill, expected %0d up to %0d (%s)",
                     monitor_entries_ok - entries_before, monitor_last_seq, start_level,
                     refill_seq + start_level - 1, variant));
    if (monitor_error_runs != runs_before + 2)
      fail($sformatf("%0d runs of error entries, expected 2 (%s)", monitor_error_runs - runs_before, variant));
    if (monitor_seq_before_run != refill_seq + start_level - 1)
      fail($sformatf("run of error entries after entry %0d, before entry %0d left the FIFO (%s)",
                     monitor_seq_before_run, refill_seq + start_level - 1, variant));
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_UNDERFLOW_ACTIVE])
      fail($sformatf("STATUS.UNDERFLOW_ACTIVE clear with the FIFO dry again (%s)", variant));
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h7);
    check_counters(0, 2, 0);
    check_backlog(variant);
    backlog_watch = 1'b0;
  endtask

  // ==========================================================================
  // Underflow episodes in random traffic
  // ==========================================================================

  // The host rate changes at random between 60% and 105% of the payload
  // rate, and the encoder pauses once a row, which leaves it 94% of the
  // payload rate. Each fast segment is followed by a slow one of the same
  // length, and the two rates average at most 92.5%, so the level cannot
  // climb from one pair to the next and the FIFO never overflows. Every run
  // of error entries must be counted as one episode. The host stops at the
  // end, so the last episode lasts until it is on the lanes.
  localparam int RANDOM_PAUSE_CYCLES = 8;

  task automatic underflow_random();
    int  runs_before;
    int  runs;
    int  count;
    real length;

    underflow_start(8, 128000);
    runs_before = monitor_error_runs;
    allow_error = 1'b1;
    backlog_watch = 1'b1;
    pause_cycles = RANDOM_PAUSE_CYCLES;
    pause_enable = 1'b1;
    repeat (10) begin
      length = 100.0 + random_below(200);
      host_rate(longint'(128000.0 * 100.0 / (80 + random_below(26))));
      wait_ns(length);
      host_rate(longint'(128000.0 * 100.0 / (60 + random_below(21))));
      wait_ns(length);
    end
    pause_enable = 1'b0;
    host_mode = HOST_IDLE;
    wait_ns(1000.0);

    runs = monitor_error_runs - runs_before;
    apb_read_value(REG_UNDERFLOW_COUNT, count);
    $display("NOTE %0.1f ns UNDERFLOW_COUNT %0d for %0d runs of error entries, worst backlog %0d entries",
             $realtime, count, runs, monitor_worst_backlog);
    if (count != runs)
      fail($sformatf("UNDERFLOW_COUNT %0d for %0d runs of error entries in random traffic", count, runs));
    if (runs < 20)
      fail($sformatf("only %0d runs of error entries in random traffic", runs));
    check_backlog("random traffic");
    backlog_watch = 1'b0;
    check_counters(0, -1, 0);
  endtask

  // ==========================================================================
  // Host clock stopped in traffic and during each reset
  // ==========================================================================

  // The entry on the pins when clk_host stops is only offered at the first
  // edge after it returns, so it counts as offered after the stop.
  task automatic stop_host_clock(output int boundary);
    host_clock_on = 1'b0;
    #(2.0 * HOST_PERIOD);
    boundary = host_valid ? host_seq_next - 1 : host_seq_next;
  endtask

  task automatic start_host_clock();
    host_rate(128000);
    host_clock_on = 1'b1;
  endtask

  task automatic test_host_clock();
    int status;
    int boundary;
    default_start();
    allow_error = 1'b1;
    consecutive = 1'b0;
    wait_rows(4, 2000.0);

    // Stop in traffic
    stop_host_clock(boundary);
    wait_ns(1200.0);
    apb_read_value(REG_STATUS, status);
    if (status[STATUS_HOST_CLOCK])
      fail("STATUS.HOST_CLOCK set while clk_host is stopped");
    check_level(0, 0, "clk_host stopped");
    if (ofec_ready !== 1'b1)
      fail("ofec_ready fell while clk_host was stopped");
    start_host_clock();
    wait_seq(boundary, 3000.0, "after clk_host returned");
    apb_read_value(REG_STATUS, status);
    if (!status[STATUS_HOST_CLOCK])
      fail("STATUS.HOST_CLOCK clear after clk_host returned");
    wait_rows(2, 1000.0);

    // Stop during a host reset
    stop_host_clock(boundary);
    rst_host_n = 1'b0;
    wait_ns(300.0);
    host_clock_on = 1'b1;
    repeat (6) @(posedge clk_host);
    @(negedge clk_host);
    rst_host_n <= 1'b1;
    host_rate(128000);
    wait_seq(boundary, 3000.0, "after a host reset without clk_host");
    wait_rows(2, 1000.0);

    // Stop during a core reset, with entries left in the FIFO
    allow_fall = 1'b1;
    stop_host_clock(boundary);
    pulse_core_reset(40.0, 1'b0);
    expect_ready_low(1'b1);
    wait_ns(600.0);
    expect_ready_low(1'b0);
    start_host_clock();
    wait_ready(1'b1, 3000.0, "after clk_host returned");
    allow_fall = 1'b0;
    wait_rows(3, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("entry %0d from before the core reset delivered after it", monitor_first_seq));

    // Stop during a register reset
    allow_fall = 1'b1;
    stop_host_clock(boundary);
    pulse_apb_reset(6);
    expect_ready_low(1'b1);
    wait_ns(300.0);
    configure(32'h600D_0001, 32'h600D_0002, 32'h600D_0003, 32'h600D_0004);
    start_host_clock();
    wait_ns(300.0);
    expect_ready_low(1'b0);
    apb_write(REG_CTRL, 32'h1);
    wait_ready(1'b1, 3000.0, "enable after a register reset without clk_host");
    allow_fall = 1'b0;
    wait_rows(3, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("entry %0d from before the register reset delivered after it", monitor_first_seq));
  endtask

  // ==========================================================================
  // Each reset alone in traffic, with an access right after it
  // ==========================================================================

  task automatic test_resets();
    logic [31:0] rdata;
    logic        slverr;
    int          boundary;
    int          errors_before;
    default_start();
    allow_error = 1'b1;
    consecutive = 1'b0;
    wait_rows(3, 1000.0);

    // Host reset alone: the core stays framed, and the FIFO flush keeps the
    // gearbox phase, so the next multiframe carries no error entry.
    boundary = host_seq_next;
    boundary_seq = boundary;
    boundary_armed = 1'b1;
    pulse_host_reset(40.0, 1'b1);
    wait_seq(boundary, 3000.0, "after the host reset");
    wait_rows(2, 1000.0);
    if (monitor_old_after > 128)
      fail($sformatf("%0d entries from before the host reset delivered after it", monitor_old_after));
    boundary_armed = 1'b0;
    while (monitor_multiframe_starts < 2) begin
      if ($realtime > 12000.0) begin
        fail("next multiframe not reached");
        break;
      end
      @(negedge clk_core);
    end
    errors_before = monitor_entries_error;
    wait_rows(3, 1000.0);
    if (monitor_entries_error != errors_before)
      fail("error entries in the multiframe after the host reset");
    if (monitor_falls != 0)
      fail("ofec_ready fell on a host reset");
    check_counters(0, -1, 0);

    // Core reset alone, with a request in the first cycle after it
    allow_fall = 1'b1;
    boundary = host_seq_next;
    pulse_core_reset(40.0, 1'b1);
    wait_ready(1'b1, 3000.0, "after the core reset");
    allow_fall = 1'b0;
    wait_rows(3, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("entry %0d from before the core reset delivered after it", monitor_first_seq));

    // Register reset alone, with a read in the first cycle after it
    allow_fall = 1'b1;
    boundary = host_seq_next;
    rst_apb_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    fork
      begin
        @(negedge clk_apb);
        rst_apb_n <= 1'b1;
      end
      begin
        apb_access(1'b0, REG_ID, 32'h0, rdata, slverr, 6);
      end
    join
    if (rdata !== ID_VALUE || slverr !== 1'b0)
      fail($sformatf("first read after the register reset: %h, pslverr %b", rdata, slverr));
    wait_ready(1'b0, 300.0, "CTRL.ENABLE cleared by the register reset");
    expect_ready_low(1'b1);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_START_LEVEL, START_LEVEL_RESET);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h5);
    for (int j = 0; j < 4; j++)
      apb_expect(REG_OH0 + 12'(4 * j), 32'h0);
    check_counters(0, -1, 0);

    // Multiframe words must carry the reset overhead values.
    oh_now = '0;
    oh_before_ok = '0;
    expect_ready_low(1'b0);
    apb_write(REG_CTRL, 32'h1);
    wait_ready(1'b1, 3000.0, "after the register reset");
    allow_fall = 1'b0;
    wait_rows(3, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("entry %0d from before the line went down delivered after it", monitor_first_seq));
  endtask

  // ==========================================================================
  // Minimum-length resets from a random start, and swept across a transfer
  // ==========================================================================

  // The host goes quiet, offers one entry and a reset follows it by a
  // swept offset, so the reset meets every stage of that pointer's crossing.
  task automatic lone_entry_then(input int which, input real offset_ns);
    host_mode = HOST_HOLD;
    host_drive_idle();
    repeat (16) begin
      @(negedge clk_host);
      host_drive_idle();
    end
    @(negedge clk_host);
    host_drive_entry();
    @(posedge clk_host);
    fork
      begin
        #(offset_ns);
        if (which == 0)
          pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
        else
          pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
      end
      begin
        @(negedge clk_host);
        host_drive_idle();
      end
    join
    host_rate(128000);
  endtask

  task automatic recover_after(input int which, input int boundary, input int rises_before, input string what);
    if (which == 0) begin
      wait_seq(boundary, 3000.0, what);
      wait_rows(1, 1000.0);
    end else begin
      wait_ready(1'b1, 3000.0, what);
      wait_rows(1, 1000.0);
      if (monitor_rises != rises_before + 1)
        fail($sformatf("%0d restarts (%s)", monitor_rises - rises_before, what));
      if (monitor_first_seq < boundary)
        fail($sformatf("entry %0d from before the event delivered after it (%s)", monitor_first_seq, what));
    end
  endtask

  // Inputs toggle at random while each domain is in reset and must leave
  // no trace. APB traffic stops a cycle before rst_apb_n is released.
  task automatic random_reset_inputs(input realtime end_time);
    while ($realtime < end_time) begin
      @(negedge clk_core);
      if (!rst_core_n)
        ofec_req <= random_below(2) == 1;
      if (!rst_host_n) begin
        host_valid <= random_below(2) == 1;
        host_blk0 <= 257'(next_random(random_state));
        host_blk1 <= 257'(next_random(random_state));
      end
      if ($realtime < 25.0) begin
        apb_psel <= random_below(2) == 1;
        apb_penable <= random_below(2) == 1;
        apb_pwrite <= 1'b1;
        apb_paddr <= REG_CTRL;
        apb_pwdata <= 32'hFFFF_FFFF;
      end else begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
      end
    end
  endtask

  task automatic test_reset_sweep();
    real offset;
    int boundary;
    int which;
    int rises_before;
    host_mode = HOST_HOLD;
    encoder_mode = ENCODER_HOLD;
    line_up = random_below(2) == 1;
    fork
      power_up(CORE_RESET_MIN_NS, HOST_RESET_MIN_NS, APB_RESET_MIN_CYCLES);
      random_reset_inputs(50.0);
    join
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    host_mode = HOST_IDLE;
    encoder_mode = ENCODER_PATTERN;
    configure(32'h7E57_0000 + 32'(seed), 32'h0, 32'hFFFF_FFFF, 32'h8000_0001);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    host_rate(128000);
    wait_ready(1'b1, 3000.0, "start-up after minimum resets");
    allow_error = 1'b1;
    consecutive = 1'b0;
    wait_rows(2, 1000.0);

    // Swept reset edges, host side in 1/16 ns steps, core side in 1/4 ns
    // steps, both over 6 ns. The phase between the clocks also moves from
    // one step to the next.
    for (int side = 0; side < 2; side++) begin
      for (int step = 0; step < (side == 0 ? 96 : 24); step++) begin
        allow_fall = side == 1;
        boundary = host_seq_next;
        rises_before = monitor_rises;
        offset = (side == 0 ? 0.0625 : 0.25) * step + 0.001 * random_below(50);
        $display("NOTE %0.1f ns %s reset %0.2f ns after a lone entry", $realtime,
                 side == 0 ? "host" : "core", offset);
        lone_entry_then(side, offset);
        recover_after(side, boundary, rises_before, "swept minimum reset");
        allow_fall = 1'b0;
      end
    end

    // A second reset while the handshake of the first is still going on
    for (int gap = 0; gap < 24; gap++) begin
      which = gap / 16;
      allow_fall = which == 1;
      boundary = host_seq_next;
      rises_before = monitor_rises;
      pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
      repeat (gap % 16) @(posedge clk_host);
      if (which == 0)
        pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
      else
        pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
      recover_after(which, boundary, rises_before, "second reset during a handshake");
      allow_fall = 1'b0;
    end

    // Line down while the handshake of a host reset is still going on
    for (int gap = 4; gap < 20; gap++) begin
      allow_fall = 1'b1;
      pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
      repeat (gap) @(posedge clk_host);
      #(0.3);
      line_up = 1'b0;
      expect_ready_low(1'b1);
      wait_ns(150.0);
      boundary = host_seq_next;
      rises_before = monitor_rises;
      expect_ready_low(1'b0);
      line_up = 1'b1;
      recover_after(1, boundary, rises_before, "line down during a handshake");
      allow_fall = 1'b0;
    end

    // Line down as the write side ends the flush of a host reset, while the
    // core acknowledge may still be high. That lasts two clk_host cycles at
    // some phases of clk_host against clk_core only, so the reset starts at
    // eight phases and the line falls 5 to 12 clk_host cycles after it.
    for (int phase = 0; phase < 8; phase++) begin
      for (int gap = 5; gap < 13; gap++) begin
        allow_fall = 1'b1;
        do
          @(posedge clk_host);
        while ($realtime - core_rise_time < core_period * phase / 8.0 ||
               $realtime - core_rise_time >= core_period * (phase + 1) / 8.0);
        pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
        repeat (gap) @(posedge clk_host);
        #(0.3);
        line_up = 1'b0;
        expect_ready_low(1'b1);
        wait_ns(150.0);
        boundary = host_seq_next;
        rises_before = monitor_rises;
        expect_ready_low(1'b0);
        line_up = 1'b1;
        recover_after(1, boundary, rises_before, "line down as a host flush ends");
        allow_fall = 1'b0;
      end
    end

    // Each alone at a random phase, then all together
    for (int round = 0; round < 4; round++) begin
      which = random_below(3);
      allow_fall = which != 0;
      boundary = host_seq_next;
      rises_before = monitor_rises;
      #(0.001 * random_below(10000));
      case (which)
        0: pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
        1: pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
        default: begin
          pulse_apb_reset(APB_RESET_MIN_CYCLES);
          configure(32'h7E57_1000 + 32'(round), 32'h1, 32'h2, 32'h3);
          apb_write(REG_CTRL, 32'h1);
        end
      endcase
      recover_after(which == 0 ? 0 : 1, boundary, rises_before, "minimum reset at a random phase");
      allow_fall = 1'b0;
    end

    allow_fall = 1'b1;
    boundary = host_seq_next;
    rises_before = monitor_rises;
    fork
      pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
      begin
        #(0.001 * random_below(3000));
        pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
      end
      begin
        #(0.001 * random_below(3000));
        pulse_apb_reset(APB_RESET_MIN_CYCLES);
      end
    join
    configure(32'h7E57_2000, 32'h4, 32'h5, 32'h6);
    apb_write(REG_CTRL, 32'h1);
    recover_after(1, boundary, rises_before, "all resets together");
    allow_fall = 1'b0;
  endtask

  // ==========================================================================
  // Line down with every gate closed, and each clear while it is down
  // ==========================================================================

  task automatic test_line();
    int boundary;
    int status;
    int rises_before;
    int count;
    default_start();
    allow_error = 1'b1;
    consecutive = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'h8);
    wait_rows(3, 1000.0);

    // Pin down while ready, then every reset while the gates are closed
    allow_fall = 1'b1;
    line_up = 1'b0;
    expect_ready_low(1'b1);
    wait_ready(1'b0, 200.0, "line_up low");
    wait_ns(1200.0);
    apb_expect(REG_STATUS, 32'h4, 32'h7);
    check_level(0, 0, "line down");
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h8);
    check_irq_pin(1'b1);
    apb_write(REG_IRQ_STATUS, 32'hF);
    check_irq_pin(1'b0);
    pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
    wait_ns(200.0);
    pulse_host_reset(HOST_RESET_MIN_NS, 1'b0);
    wait_ns(1200.0);
    check_level(0, 0, "resets with the line down");
    if (ofec_ready !== 1'b0)
      fail("ofec_ready rose with the line down");
    check_counters(0, 0, 0);

    boundary = host_seq_next;
    expect_ready_low(1'b0);
    line_up = 1'b1;
    wait_ready(1'b1, 3000.0, "line_up high");
    allow_fall = 1'b0;
    wait_rows(2, 1000.0);
    if (monitor_first_seq < boundary || monitor_first_seq > boundary + 160)
      fail($sformatf("first entry after line up is %0d, offered from %0d", monitor_first_seq, boundary));

    // CTRL.ENABLE cleared while ready, register reset while down
    allow_fall = 1'b1;
    apb_write(REG_CTRL, 32'h0);
    expect_ready_low(1'b1);
    wait_ready(1'b0, 300.0, "CTRL.ENABLE clear");
    wait_ns(100.0);
    apb_expect(REG_IRQ_STATUS, 32'h8, 32'h8);
    wait_ns(500.0);
    line_up = 1'b0;
    wait_ns(100.0);
    line_up = 1'b1;
    wait_ns(500.0);
    if (ofec_ready !== 1'b0)
      fail("ofec_ready rose with CTRL.ENABLE clear");
    pulse_apb_reset(APB_RESET_MIN_CYCLES);
    wait_ns(500.0);
    configure(32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444);
    boundary = host_seq_next;
    expect_ready_low(1'b0);
    apb_write(REG_CTRL, 32'h1);
    wait_ready(1'b1, 3000.0, "CTRL.ENABLE set");
    allow_fall = 1'b0;
    wait_rows(2, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("first entry after enable is %0d, offered from %0d", monitor_first_seq, boundary));

    // Underrun restart meeting a line-down
    apb_write(REG_IRQ_STATUS, 32'hF);
    allow_fall = 1'b1;
    strict_fall = 1'b1;
    encoder_mode = ENCODER_BURST;
    wait_ready(1'b0, 3000.0, "request burst");
    line_up = 1'b0;
    expect_ready_low(1'b1);
    encoder_mode = ENCODER_PATTERN;
    strict_fall = 1'b0;
    wait_ns(1200.0);
    apb_read_value(REG_IRQ_STATUS, status);
    if (!status[IRQ_UNDERRUN] || status[IRQ_LINE_DOWN])
      fail($sformatf("IRQ_STATUS %h after an underrun followed by line down", status));
    check_level(0, 0, "line down after an underrun");
    boundary = host_seq_next;
    expect_ready_low(1'b0);
    line_up = 1'b1;
    wait_ready(1'b1, 3000.0, "line up after an underrun");
    allow_fall = 1'b0;
    wait_rows(3, 1000.0);
    if (monitor_first_seq < boundary)
      fail($sformatf("first entry after line up is %0d, offered from %0d", monitor_first_seq, boundary));
    check_counters(0, -1, 1);

    // Line falling as a core reset ends. The reset and line_up each pass a
    // two-flop synchroniser, so offset 0 drops the line in the first cycle
    // out of reset and the others in the cycles around it.
    for (int offset = 0; offset < 6; offset++) begin
      allow_fall = 1'b1;
      fork
        pulse_core_reset(CORE_RESET_MIN_NS, 1'b0);
        begin
          #(CORE_RESET_MIN_NS);
          @(negedge clk_core);
          repeat (offset) @(negedge clk_core);
          line_up = 1'b0;
        end
      join
      expect_ready_low(1'b1);
      wait_ns(150.0);
      if (ofec_ready !== 1'b0)
        fail($sformatf("ofec_ready high with the line down %0d cycles after a core reset", offset));
      boundary = host_seq_next;
      rises_before = monitor_rises;
      expect_ready_low(1'b0);
      line_up = 1'b1;
      recover_after(1, boundary, rises_before, "line down as a core reset ends");
      allow_fall = 1'b0;
    end

    // The host writes on while the read side is in reset, so each reset can
    // fill the FIFO and count one overflow episode.
    apb_read_value(REG_OVERFLOW_COUNT, count);
    if (count > 6)
      fail($sformatf("OVERFLOW_COUNT %0d after 6 core resets", count));
    check_counters(-1, -1, 1);
  endtask

  // ==========================================================================
  // Underrun and restart
  // ==========================================================================

  task automatic test_underrun();
    int rises_before;
    default_start();
    allow_error = 1'b1;
    consecutive = 1'b0;
    allow_fall = 1'b1;
    strict_fall = 1'b1;
    wait_rows(2, 1000.0);
    apb_write(REG_IRQ_ENABLE, 32'h4);

    // Requests go on while ready is low and must be ignored.
    rises_before = monitor_rises;
    encoder_seen_low = 1'b0;
    encoder_mode = ENCODER_BURST_TO_RISE;
    wait_ready(1'b0, 3000.0, "request burst");
    wait_ready(1'b1, 3000.0, "restart after an underrun");
    wait_rows(3, 1000.0);
    if (monitor_falls != 1 || monitor_rises != rises_before + 1)
      fail($sformatf("%0d falls and %0d rises of ofec_ready, expected one each",
                     monitor_falls, monitor_rises - rises_before));
    check_counters(0, -1, 1);
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4);
    check_irq_pin(1'b1);
    apb_expect(REG_STATUS, 32'h7, 32'h7);

    encoder_seen_low = 1'b0;
    encoder_mode = ENCODER_BURST_TO_RISE;
    wait_ready(1'b0, 3000.0, "second request burst");
    wait_ready(1'b1, 3000.0, "second restart");
    wait_rows(2, 1000.0);
    check_counters(0, -1, 2);
    apb_write(REG_UNDERRUN_COUNT, 32'h0);
    check_counters(0, -1, 0);
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    check_irq_pin(1'b0);
  endtask

  // ==========================================================================
  // Prefetch queue full at each row boundary
  // ==========================================================================

  task automatic test_queue_full();
    power_up(40.0, 40.0, 5);
    configure(32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h7FFF_FFFE);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);

    // Each row takes 24 more cycles, so the host slows to match.
    pause_cycles = 24;
    host_rate(128000 + 24000);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 3000.0, "start-up");
    pause_enable = 1'b1;
    wait_rows(26, 6000.0);
    pause_enable = 1'b0;
    if (pause_count < 24)
      fail($sformatf("only %0d encoder pauses", pause_count));
    check_counters(0, 0, 0);
  endtask

  // ==========================================================================
  // Register file
  // ==========================================================================

  task automatic check_reset_values();
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_START_LEVEL, START_LEVEL_RESET);
    apb_expect(REG_FIFO_LEVEL, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    for (int j = 0; j < 4; j++)
      apb_expect(REG_OH0 + 12'(4 * j), 32'h0);
    check_counters(0, 0, 0);
    apb_expect(REG_STATUS, 32'h4);
  endtask

  task automatic test_registers();
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    logic [11:0] unmapped [7] = '{12'h01C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h01D};
    logic [11:0] unaligned [5] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h021};
    int          value;
    int          status;
    logic        slverr;
    realtime     released_at;
    realtime     completed_at;

    power_up(40.0, 40.0, 5);
    repeat (8) @(negedge clk_apb);
    check_reset_values();

    // A power-up at which rst_core_n ends last. FIFO_LEVEL is read while the
    // core domain is still in reset and after it ends; no entry has been
    // written, so each read returns 0, the reset value.
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n <= 1'b1;
    @(negedge clk_host);
    rst_host_n <= 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        @(negedge clk_core);
        rst_core_n <= 1'b1;
      end
      for (int j = 0; j < 20; j++) begin
        string when_read;
        when_read = phase == 0 ? "with rst_core_n low" : "after rst_core_n ends";
        apb_read_value(REG_FIFO_LEVEL, value);
        if (value != 0)
          fail($sformatf("FIFO_LEVEL %0d at read %0d %s, no entry written", value, j, when_read));
      end
    end
    check_reset_values();

    // A write started in reset waits for its end and then completes.
    rst_apb_n = 1'b0;
    fork
      begin
        repeat (6) @(posedge clk_apb);
        @(negedge clk_apb);
        rst_apb_n <= 1'b1;
        released_at = $realtime;
      end
      begin
        @(posedge clk_apb);
        apb_access(1'b1, REG_IRQ_ENABLE, 32'h3, data, slverr, 12);
        completed_at = $realtime;
      end
    join
    if (completed_at < released_at + APB_PERIOD)
      fail("APB write completed while the register file was in reset");
    apb_expect(REG_IRQ_ENABLE, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Read-write registers
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        apb_write(REG_OH0 + 12'(4 * j), patterns[k] ^ 32'(j));
        apb_expect(REG_OH0 + 12'(4 * j), patterns[k] ^ 32'(j));
      end
    end
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ_ENABLE, 32'hF);
    apb_write(REG_IRQ_ENABLE, 32'h5);
    apb_expect(REG_IRQ_ENABLE, 32'h5);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);

    // START_LEVEL clamps to 1 to START_LEVEL_MAX
    apb_write(REG_START_LEVEL, 32'd63);
    apb_expect(REG_START_LEVEL, START_LEVEL_MAX);
    apb_write(REG_START_LEVEL, START_LEVEL_MAX + 32'd1);
    apb_expect(REG_START_LEVEL, START_LEVEL_MAX);
    apb_write(REG_START_LEVEL, 32'd0);
    apb_expect(REG_START_LEVEL, 32'd1);
    apb_write(REG_START_LEVEL, START_LEVEL_MAX);
    apb_expect(REG_START_LEVEL, START_LEVEL_MAX);
    apb_write(REG_START_LEVEL, 32'd7);
    apb_expect(REG_START_LEVEL, 32'd7);

    // Read-only registers
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(REG_FIFO_LEVEL, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h4);
    apb_expect(REG_FIFO_LEVEL, 32'h0);

    // Unmapped and unaligned addresses
    for (int j = 0; j < 7; j++) begin
      apb_read(unmapped[j], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unmapped read of %h returned %h", unmapped[j], data));
      apb_write(unmapped[j], 32'hFFFF_FFFF, 1'b1);
    end
    for (int j = 0; j < 5; j++) begin
      apb_read(unaligned[j], data, 1'b1);
      if (data !== 32'h0)
        fail($sformatf("unaligned read of %h returned %h", unaligned[j], data));
      apb_write(unaligned[j], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_START_LEVEL, 32'd7);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_OH0, 32'h5A5A_5A5A);
    apb_expect(REG_OH1, 32'h5A5A_5A5B);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    check_counters(0, 0, 0);
    apb_write(REG_START_LEVEL, 32'd24);

    // Traffic, with overhead words changed while running
    configure(32'h0DDB_A11, 32'hCAFE_F00D, 32'h0, 32'hFFFF_FFFF);
    line_up = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    host_rate(128000);
    encoder_mode = ENCODER_PATTERN;
    wait_ready(1'b1, 3000.0, "start-up");
    wait_ns(100.0);
    apb_expect(REG_STATUS, 32'h7);
    allow_error = 1'b1;
    consecutive = 1'b0;
    wait_rows(2, 1000.0);
    set_overhead(0, 32'h1357_9BDF, 1'b1);
    set_overhead(2, 32'h2468_ACE0, 1'b1);
    wait_rows(3, 1000.0);
    set_overhead(1, 32'hFFFF_0000, 1'b1);
    set_overhead(3, 32'h0000_0000, 1'b1);
    wait_rows(10, 2000.0);

    // Interrupts: underrun with and without its enable
    allow_fall = 1'b1;
    strict_fall = 1'b1;
    encoder_seen_low = 1'b0;
    encoder_mode = ENCODER_BURST_TO_RISE;
    wait_ready(1'b0, 3000.0, "request burst");
    wait_ready(1'b1, 3000.0, "restart after an underrun");
    apb_read_value(REG_IRQ_STATUS, status);
    if (!status[IRQ_UNDERRUN])
      fail("IRQ_STATUS.UNDERRUN not set by an underrun");
    check_irq_pin(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_pin(1'b1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_pin(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h4);
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFB);
    apb_read_value(REG_IRQ_STATUS, status);
    if (!status[IRQ_UNDERRUN])
      fail("IRQ_STATUS.UNDERRUN cleared by a write of 0 to it");
    check_irq_pin(1'b1);
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h4);
    check_irq_pin(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Counter clear against its event, swept over the event's arrival
    for (int step = 0; step < 6; step++) begin
      apb_write(REG_UNDERRUN_COUNT, 32'h0);
      apb_write(REG_IRQ_STATUS, 32'hF);
      wait_rows(1, 1000.0);
      encoder_seen_low = 1'b0;
      encoder_mode = ENCODER_BURST_TO_RISE;
      wait_ready(1'b0, 3000.0, "request burst");
      #(10.0 * step);
      apb_write(REG_UNDERRUN_COUNT, 32'h0);
      apb_write(REG_IRQ_STATUS, 32'h4);
      wait_ns(200.0);
      apb_read_value(REG_UNDERRUN_COUNT, value);
      apb_read_value(REG_IRQ_STATUS, status);
      if (value > 1)
        fail($sformatf("UNDERRUN_COUNT %0d after a clear near one underrun", value));
      if (value != int'(status[IRQ_UNDERRUN]))
        $display("NOTE %0.1f ns clear offset %0d ns: count %0d, IRQ bit %0d", $realtime, 10 * step,
                 value, status[IRQ_UNDERRUN]);
      wait_ready(1'b1, 3000.0, "restart after an underrun");
    end
    allow_fall = 1'b0;
    strict_fall = 1'b0;
    wait_rows(2, 1000.0);
  endtask

  `include "vfa_tb_cases.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam real WATCHDOG_NS = 100000.0;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    $display("NOTE test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":    test_workload();
      "vectors":     test_vectors();
      "stalls":      test_stalls();
      "host_loss":   test_host_loss();
      "host_clock":  test_host_clock();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "line":        test_line();
      "underrun":    test_underrun();
      "queue_full":  test_queue_full();
      "registers":   test_registers();
      "same_cycle":  test_same_cycle();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ns(50.0);
    finish_run();
  end

endmodule
