// ============================================================================
// vfa_latency_tb.sv
// FIFO read to lane output latency monitor
// ============================================================================

`timescale 1ns/10fs

module vfa_latency_tb;

  import vfa_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real HOST_PERIOD_NS = 1.2403;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS  = 10.0;

  // One entry every 1.28 ns is 100 entries per 128 ns, counted in 10 fs.
  localparam longint HOST_PERIOD_STEPS = 124030;
  localparam longint ENTRY_STEPS       = 128000;

  localparam int MULTIFRAME_CYCLES = 8192;
  localparam int DRAIN_CYCLES      = 1000;
  localparam int READY_TIMEOUT     = 20000;
  localparam int MAX_TAKES         = 40000;
  localparam int MAX_EDGES         = 40000;
  localparam int KEY_BITS          = ROW_WORDS * WORD_BITS;

  int    limit;
  int    measure_cycles;
  string pattern;
  int    start_level;
  int    enable_wait;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 176;
    if (!$value$plusargs("cycles=%d", measure_cycles)) measure_cycles = 2 * MULTIFRAME_CYCLES;
    if (!$value$plusargs("pattern=%s", pattern)) pattern = "burst";
    if (!$value$plusargs("start_level=%d", start_level)) start_level = -1;
    if (!$value$plusargs("enable_wait=%d", enable_wait)) enable_wait = 0;
  end

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_apb  = 1'b0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
  end

  initial begin
    #0.17;
    forever #(HOST_PERIOD_NS / 2.0) clk_host = !clk_host;
  end

  initial begin
    #1.1;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = !clk_apb;
  end

  logic                  rst_core_n  = 1'b0;
  logic                  rst_host_n  = 1'b0;
  logic                  rst_apb_n   = 1'b0;
  logic                  host_valid  = 1'b0;
  logic [BLOCK_BITS-1:0] host_blk0   = '0;
  logic [BLOCK_BITS-1:0] host_blk1   = '0;
  logic                  ofec_req    = 1'b0;
  logic [LANE_BITS-1:0]  ofec_lane0;
  logic [LANE_BITS-1:0]  ofec_lane1;
  logic                  ofec_sob;
  logic                  ofec_sor;
  logic                  ofec_ready;
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [11:0]           apb_paddr   = '0;
  logic [31:0]           apb_pwdata  = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;
  logic [7:0]            scan_out;

  vihren_fa u_dut (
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
    .line_up     (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Entry content
  // --------------------------------------------------------------------------
  // Bits 31:0 carry the sequence number and the rest a hash of it, so any
  // misplaced bit shows in the lane decode.
  function automatic logic [ENTRY_BITS-1:0] entry_of(input int unsigned number);
    logic [ENTRY_BITS-1:0] entry;
    logic [31:0]           mix;
    entry = '0;
    mix   = number;
    entry[31:0] = number;
    for (int chunk = 1; chunk * 32 < ENTRY_BITS; chunk++) begin
      mix = mix * 32'h9E37_79B1 + 32'h7F4A_7C15 + 32'(chunk);
      mix = mix ^ (mix >> 15);
      for (int b = 0; b < 32; b++) begin
        if (chunk * 32 + b < ENTRY_BITS) begin
          entry[chunk * 32 + b] = mix[b];
        end
      end
    end
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Scrambler key of one row
  // --------------------------------------------------------------------------
  logic key [KEY_BITS];

  initial begin
    for (int n = 0; n < KEY_BITS; n++) begin
      key[n] = (n < 16) ? 1'b1 : key[n-16] ^ key[n-15] ^ key[n-13] ^ key[n-4];
    end
  end

  // --------------------------------------------------------------------------
  // Payload rank of each word slot
  // --------------------------------------------------------------------------
  // Rank is the payload index within the row, or -1 for a fixed slot.
  // Index 1 of the table is for training rows 0 to 38.
  int rank_of [2][ROW_WORDS];
  int payload_words [2];

  initial begin
    for (int training = 0; training < 2; training++) begin
      payload_words[training] = 0;
      for (int w = 0; w < ROW_WORDS; w++) begin
        if (w == 0 || w == 1 || w == 18 || w == 36 || w == 54 || w == 72 || w == 90 ||
            (training == 1 && w == ROW_WORDS - 1)) begin
          rank_of[training][w] = -1;
        end else begin
          rank_of[training][w] = payload_words[training];
          payload_words[training]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_apb);
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(posedge clk_apb);
    while (!apb_pready) @(posedge clk_apb);
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  initial begin
    #100;
    rst_apb_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (4) @(posedge clk_apb);
    if (start_level >= 0) begin
      apb_write(ADDR_START_LEVEL, 32'(start_level));
    end

    // A later enable moves the host phase at start-up. The configuration
    // loop needs about 20 clk_apb cycles to carry START_LEVEL over.
    repeat (enable_wait) @(posedge clk_apb);
    apb_write(ADDR_CTRL, 32'h1);
  end

  // --------------------------------------------------------------------------
  // Host traffic
  // --------------------------------------------------------------------------
  int unsigned host_sequence = 0;
  longint      host_credit   = 0;

  always @(negedge clk_host) begin
    host_credit = host_credit + HOST_PERIOD_STEPS;
    if (host_credit >= ENTRY_STEPS) begin
      logic [ENTRY_BITS-1:0] entry;
      host_credit = host_credit - ENTRY_STEPS;
      entry       = entry_of(host_sequence);
      host_valid  = 1'b1;
      host_blk0   = entry[BLOCK_BITS-1:0];
      host_blk1   = entry[ENTRY_BITS-1:BLOCK_BITS];
      host_sequence++;
    end else begin
      host_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor state
  // --------------------------------------------------------------------------
  longint edge_count = 0;

  always @(posedge clk_core) begin
    edge_count++;
  end

  // Takes in stream order: FIFO reads and error entries
  int                    takes = 0;
  int                    content_next = 0;
  longint                read_edge [MAX_TAKES];
  bit                    from_fifo [MAX_TAKES];
  logic [ENTRY_BITS-1:0] expected_entry [MAX_TAKES];
  logic [ENTRY_BITS-1:0] decoded_entry [MAX_TAKES];
  int                    received [MAX_TAKES];
  longint                first_out [MAX_TAKES];

  int          errors = 0;
  int          error_takes = 0;
  int          checked_entries = 0;
  int unsigned last_sequence = 0;
  bit          any_read = 1'b0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR: edge %0d: %s", edge_count, text);
    end
  endtask

  // Encoder and step tracking
  bit     running = 1'b0;
  int     phase = 0;
  longint first_accept = -1;
  longint last_rise = -1;
  bit     returns [8];
  int     steps_returned = 0;
  int     row_step = 0;
  int     rows = 0;
  longint row_base = 0;
  bit     row_training = 1'b1;

  initial begin
    for (int i = 0; i < 8; i++) begin
      returns[i] = 1'b0;
    end
  end

  // Encoder stalls, counted per cycle and named by the edge that ends the
  // cycle. A cycle is a stall only when ready is high and the encoder
  // withholds a request that the 27-in-32 rule allows. The wait for
  // ofec_ready at start-up belongs to the adapter and is not a stall.
  logic [30:0] request_history = '0;
  longint      stall_total = 0;
  longint      stall_at [MAX_EDGES];

  initial begin
    for (int e = 0; e < MAX_EDGES; e++) begin
      stall_at[e] = 0;
    end
  end

  function automatic longint stalls_between(input longint from_edge, input longint to_edge);
    return stall_at[to_edge] - stall_at[from_edge];
  endfunction

  function automatic bit request_in_phase(input int cycle);
    if (pattern == "spread") begin
      return ((cycle + 1) * 27) / 32 != (cycle * 27) / 32;
    end
    return (cycle % 32) < 27;
  endfunction

  // --------------------------------------------------------------------------
  // FIFO level record
  // --------------------------------------------------------------------------
  // Probes inside the design, for the level sweep only; the verdict does not
  // use them.
  int     write_peak      = 0;
  int     read_peak       = 0;
  int     read_low        = 64;
  longint dropped_entries = 0;
  bit     record_open     = 1'b1;

  always @(negedge clk_host) begin
    if (record_open) begin
      write_peak = (int'(u_dut.u_fifo_wr.level) > write_peak) ? int'(u_dut.u_fifo_wr.level) : write_peak;
      if (u_dut.u_fifo_wr.offered === 1'b1 && u_dut.u_fifo_wr.write !== 1'b1) begin
        dropped_entries++;
      end
    end
  end

  always @(negedge clk_core) begin
    if (record_open) begin
      read_peak = (int'(u_dut.u_fifo_rd.level) > read_peak) ? int'(u_dut.u_fifo_rd.level) : read_peak;
      if (last_rise >= 0 && int'(u_dut.u_fifo_rd.level) < read_low) begin
        read_low = int'(u_dut.u_fifo_rd.level);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane decode
  // --------------------------------------------------------------------------
  // A lane word is put back at its bits of the row word, descrambled, and
  // its payload bits are written into the entries they belong to.
  task automatic decode_lane(input int lane, input logic [LANE_BITS-1:0] data);
    int     block;
    int     word;
    int     half;
    int     shift;
    int     rank;
    int     position;
    longint stream_bit;
    int     take;
    int     offset;
    block = 2 * (row_step / PAIR_STEPS) + lane;
    word  = BLOCK_WORDS * block + (row_step % PAIR_STEPS) / 2;
    half  = (row_step % PAIR_STEPS) % 2;
    shift = (PIECE_BITS * ((row_step % PAIR_STEPS) / 2)) % WORD_BITS;
    rank  = rank_of[row_training][word];
    if (rank < 0) begin
      return;
    end
    for (int b = 0; b < LANE_BITS; b++) begin
      position   = (LANE_BITS * half + b - shift + WORD_BITS) % WORD_BITS;
      stream_bit = longint'(WORD_BITS) * (row_base + rank) + position;
      take       = int'(stream_bit / ENTRY_BITS);
      offset     = int'(stream_bit % ENTRY_BITS);
      if (take >= MAX_TAKES) begin
        continue;
      end
      if (take >= takes) begin
        report_error($sformatf("lane %0d carries stream entry %0d, which was never taken", lane, take));
        continue;
      end
      if (first_out[take] < 0) begin
        first_out[take] = edge_count;
      end
      decoded_entry[take][offset] = data[b] ^ key[WORD_BITS * word + position];
      received[take]++;
      if (received[take] == ENTRY_BITS) begin
        checked_entries++;
        if (decoded_entry[take] !== expected_entry[take]) begin
          report_error($sformatf("stream entry %0d decoded from the lanes differs from the entry read", take));
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Per-cycle monitor
  // --------------------------------------------------------------------------
  // Sampled at the falling edge: edge_count is the last rising edge. A take
  // seen now is read by the macro at the next edge, and the entry register
  // holds it one edge later.
  always @(negedge clk_core) begin
    logic [ENTRY_BITS-1:0] entry;
    bit                    accept;

    // Takes
    if (u_dut.take_fifo_q === 1'b1 || u_dut.take_error_q === 1'b1) begin
      if (takes < MAX_TAKES) begin
        read_edge[takes]      = edge_count + 1;
        from_fifo[takes]      = u_dut.take_fifo_q === 1'b1;
        received[takes]       = 0;
        first_out[takes]      = -1;
        expected_entry[takes] = 'x;
        takes++;
        if (u_dut.take_error_q === 1'b1) begin
          error_takes++;
        end
      end
    end

    // Entry content, checked against the host sequence
    if (content_next < takes && read_edge[content_next] == edge_count - 1) begin
      entry = u_dut.entry;
      expected_entry[content_next] = entry;
      if (from_fifo[content_next]) begin
        if (entry !== entry_of(entry[31:0])) begin
          report_error($sformatf("FIFO read %0d returned an entry the host never sent", content_next));
        end else if (any_read && entry[31:0] != last_sequence + 1) begin
          report_error($sformatf("FIFO read %0d has sequence %0d after %0d", content_next, entry[31:0],
                                 last_sequence));
        end
        last_sequence = entry[31:0];
        any_read      = 1'b1;
      end
      content_next++;
    end

    // Step returned at the last edge
    if (returns[edge_count % 8]) begin
      returns[edge_count % 8] = 1'b0;
      if (steps_returned != 0 && row_step == ROW_WORDS) begin
        row_base     = row_base + payload_words[row_training];
        row_step     = 0;
        rows++;
        row_training = (rows % 64) < TRAINING_ROWS;
      end
      if (ofec_sor !== (row_step == 0)) begin
        report_error($sformatf("ofec_sor is %b at step %0d of row %0d", ofec_sor, row_step, rows));
      end
      if (ofec_sob !== (row_step % PAIR_STEPS == 0)) begin
        report_error($sformatf("ofec_sob is %b at step %0d", ofec_sob, row_step));
      end
      decode_lane(0, ofec_lane0);
      decode_lane(1, ofec_lane1);
      row_step++;
      steps_returned++;
    end

    // Encoder requests: exactly 27 in every 32 cycles once ready is up
    if (ofec_ready === 1'b1) begin
      if (!running) begin
        last_rise = edge_count;
      end
      running = 1'b1;
    end else if (running) begin
      report_error("ofec_ready fell during steady traffic");
      running = 1'b0;
    end
    ofec_req = running && request_in_phase(phase);
    accept   = ofec_req && ofec_ready === 1'b1;
    if (running) begin
      phase++;
    end
    if (accept) begin
      returns[(edge_count + 3) % 8] = 1'b1;
      if (first_accept < 0) begin
        first_accept = edge_count + 1;
      end
    end

    // Stall of the cycle that ends at the next edge
    if (edge_count + 1 < MAX_EDGES) begin
      if (ofec_ready === 1'b1 && !ofec_req && $countones(request_history) < 27) begin
        stall_total++;
      end
      stall_at[edge_count + 1] = stall_total;
    end
    request_history = {request_history[29:0], ofec_req};
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  initial begin
    longint window_end;
    int     measured;
    int     unseen;
    int     worst;
    int     worst_take;
    int     best;
    int     startup_worst;
    int     startup_raw;
    int     startup_reads;
    int     last_worst;
    int     latency;

    wait (edge_count > 0);
    while (first_accept < 0) begin
      @(posedge clk_core);
      if (edge_count > READY_TIMEOUT) begin
        $display("LATENCY FAIL ofec_ready never rose in %0d cycles", READY_TIMEOUT);
        $finish;
      end
    end
    window_end = first_accept + measure_cycles;
    if (window_end + DRAIN_CYCLES >= MAX_EDGES) begin
      $display("LATENCY FAIL window of %0d cycles from edge %0d is longer than the stall record", measure_cycles,
               first_accept);
      $finish;
    end
    wait (edge_count >= window_end + DRAIN_CYCLES);
    @(negedge clk_core);

    // Every FIFO read from start-up to the end of the window, less the
    // stall cycles between its read and its first lane bit
    measured      = 0;
    unseen        = 0;
    worst         = -1;
    worst_take    = -1;
    best          = 1 << 30;
    startup_worst = -1;
    startup_raw   = -1;
    startup_reads = 0;
    last_worst    = -1;
    for (int k = 0; k < takes; k++) begin
      if (!from_fifo[k] || read_edge[k] > window_end) begin
        continue;
      end
      if (first_out[k] < 0) begin
        unseen++;
        continue;
      end
      latency = int'(first_out[k] - read_edge[k] - stalls_between(read_edge[k], first_out[k]));
      if (read_edge[k] < first_accept) begin
        startup_reads++;
        startup_worst = (latency > startup_worst) ? latency : startup_worst;
        startup_raw   = (int'(first_out[k] - read_edge[k]) > startup_raw) ? int'(first_out[k] - read_edge[k])
                                                                            : startup_raw;
      end
      measured++;
      if (latency > worst) begin
        worst      = latency;
        worst_take = k;
      end
      best = (latency < best) ? latency : best;
      if (read_edge[k] > window_end - MULTIFRAME_CYCLES) begin
        last_worst = (latency > last_worst) ? latency : last_worst;
      end
    end

    $display("note: pattern %s, ofec_ready rose at edge %0d, first request accepted at edge %0d", pattern,
             last_rise, first_accept);
    $display("note: window to edge %0d, %0d rows returned, %0d encoder stall cycles", window_end, rows,
             stall_total);
    $display("note: %0d FIFO reads measured, %0d error entries, %0d entries decoded from the lanes",
             measured, error_takes, checked_entries);
    $display("note: latency from %0d to %0d cycles, worst at stream entry %0d read at edge %0d", best, worst,
             worst_take, worst_take >= 0 ? read_edge[worst_take] : -1);
    $display("note: worst in the last multiframe of the window %0d cycles", last_worst);
    $display("note: %0d reads before the first accepted request, at most %0d cycles, %0d with encoder stalls included",
             startup_reads, startup_worst, startup_raw);

    if (unseen != 0) begin
      report_error($sformatf("%0d FIFO reads of the window never reached a lane", unseen));
    end
    if (error_takes != 0) begin
      report_error($sformatf("%0d error entries under steady traffic", error_takes));
    end
    if (measured < MULTIFRAME_CYCLES * 100 / 128) begin
      report_error($sformatf("only %0d FIFO reads measured, less than one multiframe", measured));
    end

    record_open = 1'b0;
    $display("LEVEL start_level=%0d pattern=%s enable_wait=%0d write_peak=%0d read_peak=%0d read_low=%0d dropped=%0d error_entries=%0d",
             u_dut.u_fifo_rd.start_level_q, pattern, enable_wait, write_peak, read_peak, read_low, dropped_entries,
             error_takes);

    if (errors == 0 && worst <= limit) begin
      $display("LATENCY PASS pattern=%s max=%0d limit=%0d", pattern, worst, limit);
    end else begin
      $display("LATENCY FAIL pattern=%s max=%0d limit=%0d errors=%0d", pattern, worst, limit, errors);
    end
    $finish;
  end

endmodule
