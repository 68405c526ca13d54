// Prefetcher top-level testbench
`timescale 1ns/1ps

module mpf_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_DEPTH_LIMIT = 8'h03;
  localparam logic [7:0] REG_TRAIN_SOURCE = 8'h04;
  localparam logic [7:0] REG_LOOKUP_SOURCE = 8'h05;
  localparam logic [7:0] REG_COMMAND = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_COUNTER = 8'h10;

  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_OK = 2'd1;
  localparam logic [1:0] CODE_CORE_RESET = 2'd2;
  localparam logic [1:0] CODE_ERROR = 2'd3;

  localparam int MODE_EXACT = 0;
  localparam int MODE_LOOSE = 1;
  localparam int MODE_FILE = 3;

  localparam logic [7:0] SOURCE_TRAIN = 8'h01;
  localparam logic [7:0] SOURCE_LOOKUP = 8'h02;

  typedef struct {
    logic [33:0] from;
    logic [33:0] to;
    int          times;
  } edge_t;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        trig_valid;
  logic        trig_ready;
  logic [33:0] trig_addr;
  logic [7:0]  trig_src;
  logic        pf_valid;
  logic        pf_ready;
  logic [33:0] pf_addr;
  logic [2:0]  pf_conf;
  logic [1:0]  pf_depth;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mpf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trig_valid     (trig_valid),
    .trig_ready     (trig_ready),
    .trig_addr      (trig_addr),
    .trig_src       (trig_src),
    .pf_valid       (pf_valid),
    .pf_ready       (pf_ready),
    .pf_addr        (pf_addr),
    .pf_conf        (pf_conf),
    .pf_depth       (pf_depth),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mpf_ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

  mpf_scoreboard model ();

  // Bench state
  bit          started = 0;
  string       test_name;
  string       run_list [$];
  string       current_run;
  bit          run_done;
  string       case_directory;
  real         period_ns;
  int          seed;
  int          errors;
  longint      cycle;
  event        core_edge;
  bit          core_armed;
  int          core_reset_edges;
  bit          trigger_accepted;
  bit          prefetch_taken;
  bit          ready_seen;
  longint      last_trigger_edge;
  longint      first_trigger_edge;
  longint      quiet_cycles;
  longint      trigger_count;
  longint      prefetch_count;
  bit          held_valid;
  logic [38:0] held_data;
  int          pf_ready_percent;
  bit          enforce_config;
  logic [31:0] enforce_threshold;
  logic [1:0]  enforce_limit;
  longint      prefetch_edges [$];
  logic [33:0] prefetch_lines [$];
  longint      trigger_edges [$];
  logic [33:0] trigger_lines [$];
  bit          record_prefetches;
  bit          bank_taken [16];
  bit          used_index [int];
  logic [33:0] overflow_roots [$];
  logic [31:0] shadow [8];
  logic [31:0] counters [8];

  // Clocks
  // The core period comes from +period_ns. The ring clock starts at an odd
  // phase so that its edges rarely meet the core's.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    #3.3;
    forever begin
      #5;
      ring_clk = ~ring_clk;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR: %s", $time, message);
  endfunction

  // Sample the core interfaces at each edge
  always @(posedge clk) begin
    trigger_accepted = trig_valid && trig_ready;
    prefetch_taken = pf_valid && pf_ready;
    ready_seen = trig_ready;

    if (!rst_n) begin
      if (core_reset_edges == 0) begin
        model.core_reset();
        trigger_count = 0;
        prefetch_count = 0;
      end
      core_reset_edges++;
      held_valid = 0;
    end else begin
      if (core_reset_edges >= 4) begin
        core_armed = 1;
      end
      core_reset_edges = 0;
    end

    if (core_armed && rst_n) begin
      if (trigger_accepted) begin
        model.on_trigger(trig_addr, trig_src, cycle);
        if (trigger_count == 0) begin
          first_trigger_edge = cycle;
        end
        trigger_count++;
        last_trigger_edge = cycle;
        if (record_prefetches) begin
          trigger_edges.push_back(cycle);
          trigger_lines.push_back(trig_addr);
        end
      end
      if (prefetch_taken) begin
        model.on_prefetch(pf_addr, pf_conf, pf_depth, cycle);
        prefetch_count++;
        if (record_prefetches) begin
          prefetch_edges.push_back(cycle);
          prefetch_lines.push_back(pf_addr);
        end
        if (enforce_config) begin
          if (pf_depth > enforce_limit) begin
            fail($sformatf("prefetch 0x%09h at depth %0d beyond depth limit %0d", pf_addr, pf_depth, enforce_limit));
          end
          if (pf_conf < 3'(enforce_threshold >> (4 * (pf_depth - 1)))) begin
            fail($sformatf("prefetch 0x%09h depth %0d conf %0d below threshold 0x%03h", pf_addr, pf_depth, pf_conf, enforce_threshold));
          end
        end
      end
      if (held_valid && (!pf_valid || {pf_addr, pf_conf, pf_depth} != held_data)) begin
        fail($sformatf("prefetch 0x%09h changed or withdrawn before its handshake", held_data[38:5]));
      end
      held_valid = pf_valid && !pf_ready;
      held_data = {pf_addr, pf_conf, pf_depth};
    end

    quiet_cycles = pf_valid ? 0 : quiet_cycles + 1;
    cycle = cycle + 1;
    -> core_edge;
  end

  // Follow table clears at the trigger port
  // No handshake completes while trig_ready is low, so the model can clear
  // its table at any edge of a long low run. Only a clear holds trig_ready
  // low for 64 edges in the runs that set follow_clears, since their traffic
  // never takes every tree context.
  localparam int CLEAR_RUN_EDGES = 64;

  bit          follow_clears;
  longint      low_start;
  longint      low_length;
  longint      clear_starts [$];
  longint      clear_lengths [$];

  always @(core_edge) begin
    if (!rst_n || !follow_clears) begin
      low_length = 0;
    end else if (!ready_seen) begin
      if (low_length == 0) begin
        low_start = cycle - 1;
      end
      low_length++;
      if (low_length == CLEAR_RUN_EDGES) begin
        model.clear_table();
      end
    end else begin
      if (low_length >= CLEAR_RUN_EDGES) begin
        clear_starts.push_back(low_start);
        clear_lengths.push_back(low_length);
      end
      low_length = 0;
    end
  end

  // Drive pf_ready
  always @(posedge clk) begin
    pf_ready <= $urandom_range(99) < pf_ready_percent;
  end

  // No handshake while a reset pin is low
  assert property (@(posedge clk) !(!rst_n && trig_valid && trig_ready))
    else fail("trigger handshake completed with rst_n low");
  assert property (@(posedge clk) !(!rst_n && pf_valid && pf_ready))
    else fail("prefetch handshake completed with rst_n low");
  assert property (@(posedge ring_clk) !(!ring_rst_n && ring_out_valid))
    else fail("ring_out_valid high with ring_rst_n low");

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 1000000;
    end
    #(limit_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns", limit_ns));
    end_run();
  end

  // Finish with the verdict
  task automatic end_run();
    int total;
    total = errors + ring.errors + model.errors;
    $display("%0t %s: %0d triggers, %0d prefetches, %0d ring frames", $time, test_name, trigger_count, prefetch_count, ring.returned_frames);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  // Give up early on a flood of errors
  always @(posedge clk) begin
    if (errors + ring.errors + model.errors > 40) begin
      $display("too many errors, stopping");
      end_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(core_edge);
  endtask

  // Drive triggers from a queue
  // A trigger's gap counts from the previous handshake, or from the time it
  // was posted when the driver was idle. Streams post ahead so that a gap of
  // zero gives back-to-back triggers.
  typedef struct packed {
    logic [33:0] line;
    logic [7:0]  source;
    logic [15:0] gap;
  } request_t;

  request_t    trigger_queue [$];
  longint      triggers_posted;
  longint      triggers_done;
  longint      trigger_reference;
  bit          driver_idle;

  initial begin
    request_t item;
    int waited;
    triggers_posted = 0;
    triggers_done = 0;
    trigger_reference = 0;
    driver_idle = 1;
    forever begin
      if (trigger_queue.size() == 0) begin
        driver_idle = 1;
        @(core_edge);
        continue;
      end
      driver_idle = 0;
      item = trigger_queue.pop_front();
      while (cycle < trigger_reference + longint'(item.gap)) begin
        trig_valid <= 0;
        @(core_edge);
      end
      trig_valid <= 1;
      trig_addr <= item.line;
      trig_src <= item.source;
      waited = 0;
      do begin
        @(core_edge);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("trigger 0x%09h not accepted within 20000 cycles", item.line));
          end_run();
        end
      end while (!(trigger_accepted && rst_n));
      triggers_done++;
      trigger_reference = cycle;
      if (trigger_queue.size() == 0 || trigger_queue[0].gap != 0) begin
        trig_valid <= 0;
      end
    end
  end

  task automatic post_trigger(input logic [33:0] line, input logic [7:0] source, input int gap);
    request_t item;
    if (driver_idle && trigger_queue.size() == 0) begin
      trigger_reference = cycle;
    end
    item.line = line;
    item.source = source;
    item.gap = 16'(gap);
    trigger_queue.push_back(item);
    triggers_posted++;
  endtask

  // Post one trigger and wait for its handshake
  task automatic send_trigger(input logic [33:0] line, input logic [7:0] source, input int gap);
    longint ticket;
    post_trigger(line, source, gap);
    ticket = triggers_posted;
    while (triggers_done < ticket) begin
      @(core_edge);
    end
  endtask

  task automatic wait_triggers();
    while (triggers_done < triggers_posted) begin
      @(core_edge);
    end
  endtask

  // Wait until pf_valid has been low for a while
  task automatic wait_quiet(input int n);
    int waited;
    waited = 0;
    @(core_edge);
    while (quiet_cycles < n || waited < n) begin
      @(core_edge);
      waited++;
      if (waited > 40000) begin
        fail("prefetch output never went quiet");
        end_run();
      end
    end
  endtask

  task automatic settle(input string where);
    wait_quiet(80);
    void'(model.check_drained(where));
  endtask

  // ---------------------------------------------------------------------------
  // Ring-side helpers

  task automatic serve_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] code;
    bit complete;
    ring.read(address, value, code, complete);
    if (!complete) begin
      fail($sformatf("read of register 0x%02h did not come back", address));
    end else if (code != CODE_OK) begin
      fail($sformatf("read of register 0x%02h gave status %0d", address, code));
    end
  endtask

  task automatic serve_write(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] code;
    bit complete;
    ring.write(address, value, code, complete);
    if (!complete) begin
      fail($sformatf("write of register 0x%02h did not come back", address));
    end else if (code != CODE_OK) begin
      fail($sformatf("write of register 0x%02h gave status %0d", address, code));
    end
  endtask

  task automatic serve_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_back;
    serve_read(address, read_back);
    if (read_back !== value) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, read_back, value));
    end
  endtask

  // Wait until the core holds the register values
  task automatic serve_transfer();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      serve_read(REG_STATUS, status);
      if (status[0] && !status[1]) begin
        return;
      end
    end
    fail($sformatf("configuration transfer never finished (STATUS 0x%08h)", status));
  endtask

  // Write the configuration and wait until the core uses it
  task automatic serve_configure(input logic [31:0] control, input logic [31:0] thresholds, input logic [31:0] limit,
                           input logic [31:0] train_source, input logic [31:0] lookup_source);
    if (shadow[REG_CONTROL] != control) begin
      serve_write(REG_CONTROL, control);
    end
    if (shadow[REG_THRESHOLD] != thresholds) begin
      serve_write(REG_THRESHOLD, thresholds);
    end
    if (shadow[REG_DEPTH_LIMIT] != limit) begin
      serve_write(REG_DEPTH_LIMIT, limit);
    end
    if (shadow[REG_TRAIN_SOURCE] != train_source) begin
      serve_write(REG_TRAIN_SOURCE, train_source);
    end
    if (shadow[REG_LOOKUP_SOURCE] != lookup_source) begin
      serve_write(REG_LOOKUP_SOURCE, lookup_source);
    end
    shadow[REG_CONTROL] = control;
    shadow[REG_THRESHOLD] = thresholds;
    shadow[REG_DEPTH_LIMIT] = limit;
    shadow[REG_TRAIN_SOURCE] = train_source;
    shadow[REG_LOOKUP_SOURCE] = lookup_source;
    serve_transfer();
    model.set_config(control, thresholds, limit, train_source, lookup_source);
  endtask

  // Split sources: 0x01 trains only, 0x02 looks up only
  task automatic configure_split(input logic [31:0] thresholds, input logic [31:0] limit);
    configure(32'h3, thresholds, limit, {16'h0, 8'hFF, SOURCE_TRAIN}, {16'h0, 8'hFF, SOURCE_LOOKUP});
  endtask

  function automatic void shadow_defaults();
    shadow[REG_CONTROL] = 32'h3;
    shadow[REG_THRESHOLD] = 32'h111;
    shadow[REG_DEPTH_LIMIT] = 32'h3;
    shadow[REG_TRAIN_SOURCE] = 32'h0;
    shadow[REG_LOOKUP_SOURCE] = 32'h0;
  endfunction

  // Take a counter snapshot and read it
  task automatic serve_snapshot();
    logic [31:0] status;
    bit done;
    serve_write(REG_COMMAND, 32'h2);
    done = 0;
    for (int poll = 0; poll < 100 && !done; poll++) begin
      serve_read(REG_STATUS, status);
      done = !status[2] && status[3];
    end
    if (!done) begin
      fail($sformatf("counter snapshot never became valid (STATUS 0x%08h)", status));
    end
    for (int i = 0; i < 8; i++) begin
      serve_read(REG_COUNTER + 8'(i), counters[i]);
    end
  endtask

  // Compare the counters with the model
  task automatic serve_counters(input string where, input bit misses);
    string names [8];
    longint expected [8];
    bit checked [8];
    names = '{"triggers", "training writes", "tree lookups", "prefetches", "duplicates", "overflow", "rejected deltas", "tag misses"};
    serve_snapshot();
    expected[0] = model.count_triggers;
    expected[1] = model.count_train_writes;
    expected[2] = model.count_lookups;
    expected[3] = model.count_prefetches;
    expected[6] = model.count_rejected;
    expected[7] = model.count_tag_misses;
    checked = '{1, 1, 1, 1, 0, 0, 1, 0};
    for (int i = 0; i < 8; i++) begin
      if (checked[i] && counters[i] != 32'(expected[i])) begin
        fail($sformatf("%s: counter %0d (%s) reads %0d, model %0d", where, i, names[i], counters[i], expected[i]));
      end
    end
    if (misses && (longint'(counters[7]) < expected[7] - model.misses_fewer || longint'(counters[7]) > expected[7] + model.misses_more)) begin
      fail($sformatf("%s: counter 7 (tag misses) reads %0d, model %0d (%0d fewer to %0d more when reads race writes)",
                     where, counters[7], expected[7], model.misses_fewer, model.misses_more));
    end
    if (longint'(counters[3]) + counters[4] + counters[5] != model.count_candidates) begin
      fail($sformatf("%s: prefetches %0d + duplicates %0d + overflow %0d differ from %0d candidates",
                     where, counters[3], counters[4], counters[5], model.count_candidates));
    end
    $display("%0t %s: counters %0d %0d %0d %0d %0d %0d %0d %0d", $time, where,
             counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6], counters[7]);
  endtask

  // Run register operations in one process
  // The helpers below only post an operation, so each call site stays small
  // and the access code is built once.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_TRANSFER = 3;
  localparam int OP_CONFIGURE = 4;
  localparam int OP_SNAPSHOT = 5;
  localparam int OP_COUNTERS = 6;

  int          operation_code;
  bit          operation_pending;
  bit          operation_busy;
  logic [7:0]  operation_address;
  logic [31:0] operation_value;
  logic [31:0] operation_config [5];
  string       operation_where;
  bit          operation_flag;
  logic [31:0] operation_result;

  initial begin
    operation_pending = 0;
    operation_busy = 0;
    forever begin
      @(ring.ring_edge);
      if (operation_pending) begin
        case (operation_code)
          OP_READ: serve_read(operation_address, operation_result);
          OP_WRITE: serve_write(operation_address, operation_value);
          OP_EXPECT: serve_expect(operation_address, operation_value);
          OP_TRANSFER: serve_transfer();
          OP_CONFIGURE: serve_configure(operation_config[0], operation_config[1], operation_config[2],
                                        operation_config[3], operation_config[4]);
          OP_SNAPSHOT: serve_snapshot();
          OP_COUNTERS: serve_counters(operation_where, operation_flag);
          default: fail("unknown register operation");
        endcase
        operation_pending = 0;
      end
    end
  end

  task automatic operate(input int code);
    operation_code = code;
    operation_pending = 1;
    while (operation_pending) begin
      @(ring.ring_edge);
    end
    operation_busy = 0;
  endtask

  task automatic claim();
    while (operation_busy) begin
      @(ring.ring_edge);
    end
    operation_busy = 1;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    claim();
    operation_address = address;
    operate(OP_READ);
    value = operation_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    claim();
    operation_address = address;
    operation_value = value;
    operate(OP_WRITE);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    claim();
    operation_address = address;
    operation_value = value;
    operate(OP_EXPECT);
  endtask

  task automatic wait_transfer();
    claim();
    operate(OP_TRANSFER);
  endtask

  task automatic configure(input logic [31:0] control, input logic [31:0] thresholds, input logic [31:0] limit,
                           input logic [31:0] train_source, input logic [31:0] lookup_source);
    claim();
    operation_config = '{control, thresholds, limit, train_source, lookup_source};
    operate(OP_CONFIGURE);
  endtask

  task automatic snapshot();
    claim();
    operate(OP_SNAPSHOT);
  endtask

  task automatic check_counters(input string where, input bit misses);
    claim();
    operation_where = where;
    operation_flag = misses;
    operate(OP_COUNTERS);
  endtask

  // ---------------------------------------------------------------------------
  // Resets, each from a flop on its own clock

  task automatic core_reset_pulse(input int edges);
    @(core_edge);
    rst_n <= 0;
    repeat (edges) @(core_edge);
    rst_n <= 1;
  endtask

  task automatic ring_reset_pulse(input int edges);
    @(ring.ring_edge);
    ring_rst_n <= 0;
    repeat (edges) @(ring.ring_edge);
    ring_rst_n <= 1;
  endtask

  // Bring both domains out of reset
  task automatic start_up(input bit random_start);
    if (random_start) begin
      int idle;
      idle = $urandom_range(60, 10);
      $display("%0t random start for %0d cycles", $time, idle);
      pf_ready_percent = 50;
      repeat (idle) begin
        @(core_edge);
        trig_valid <= $urandom_range(1);
        trig_addr <= {$urandom, $urandom};
        trig_src <= $urandom;
      end
    end
    fork
      core_reset_pulse(4);
      ring_reset_pulse(4);
    join
    trig_valid <= 0;
    pf_ready_percent = 100;
    repeat (4) @(ring.ring_edge);
    shadow_defaults();
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    wait_transfer();
    $display("%0t both domains out of reset and configured", $time);
  endtask

  // Hold the scan inputs low
  initial begin
    scan_en = 0;
    scan_in = 0;
  end

  // ---------------------------------------------------------------------------
  // Line and graph builders
  // Leave these functions inlined (no no_inline_task pragma). Such a function
  // becomes a class member, and the sign-off build declares it again outside
  // the class when it sets a long process aside in its own file.

  function automatic logic [33:0] random_line(input logic [33:0] base, input int span_bits);
    logic [33:0] offset;
    offset = {$urandom, $urandom};
    offset = offset & ((34'h1 << span_bits) - 1);
    return base + offset;
  endfunction

  // Pick a line whose table entry no other test line uses
  function automatic logic [33:0] fresh_line(input logic [33:0] base, input int span_bits);
    logic [33:0] line;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      line = random_line(base, span_bits);
      if (!used_index.exists(model.index_of(line))) begin
        used_index[model.index_of(line)] = 1;
        return line;
      end
    end
    fail("no free table entry left for a test line");
    return line;
  endfunction

  function automatic logic [33:0] breaker(input logic [33:0] line);
    return line ^ (34'h1 << 33);
  endfunction

  // Train one pair, then break the chain with a line far away
  task automatic train_pair(input logic [33:0] from, input logic [33:0] to, input int gap);
    post_trigger(from, SOURCE_TRAIN, gap);
    post_trigger(to, SOURCE_TRAIN, gap);
    post_trigger(breaker(to), SOURCE_TRAIN, gap);
    while (trigger_queue.size() > 6) begin
      @(core_edge);
    end
  endtask

  task automatic train_edges(input edge_t edges [$], input int gap);
    foreach (edges[i]) begin
      repeat (edges[i].times) begin
        train_pair(edges[i].from, edges[i].to, gap);
      end
    end
    wait_triggers();
  endtask

  // Build a full tree of fresh lines
  // Level 1 and level 2 nodes sit on distinct banks when asked, so that the
  // level lookups can all be granted in one cycle.
  task automatic make_tree(input logic [33:0] base, input bit distinct_banks, input int counts [14],
                           output logic [33:0] root, output edge_t edges [$]);
    logic [33:0] level1 [2];
    logic [33:0] level2 [4];
    logic [33:0] level3 [4];
    bit ok;
    edges.delete();
    root = fresh_line(base, 20);
    for (int attempt = 0; attempt < 200; attempt++) begin
      level1[0] = random_line(base, 20);
      level1[1] = random_line(base, 20);
      ok = model.bank_of(level1[0]) != model.bank_of(level1[1]) || !distinct_banks;
      ok = ok && !used_index.exists(model.index_of(level1[0])) && !used_index.exists(model.index_of(level1[1]));
      ok = ok && model.index_of(level1[0]) != model.index_of(level1[1]);
      if (ok) begin
        break;
      end
    end
    used_index[model.index_of(level1[0])] = 1;
    used_index[model.index_of(level1[1])] = 1;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      bit seen [16];
      ok = 1;
      for (int b = 0; b < 16; b++) begin
        seen[b] = 0;
      end
      for (int i = 0; i < 4; i++) begin
        level2[i] = random_line(base, 20);
        ok = ok && !used_index.exists(model.index_of(level2[i]));
        if (distinct_banks) begin
          ok = ok && !seen[model.bank_of(level2[i])];
        end
        seen[model.bank_of(level2[i])] = 1;
        for (int j = 0; j < i; j++) begin
          ok = ok && model.index_of(level2[i]) != model.index_of(level2[j]);
        end
      end
      if (ok) begin
        break;
      end
    end
    for (int i = 0; i < 4; i++) begin
      used_index[model.index_of(level2[i])] = 1;
      level3[i] = fresh_line(base, 20);
    end
    edges.push_back('{root, level1[0], counts[0]});
    edges.push_back('{root, level1[1], counts[1]});
    for (int i = 0; i < 4; i++) begin
      edges.push_back('{level1[i / 2], level2[i], counts[2 + i]});
      edges.push_back('{level2[i], level3[i], counts[6 + i]});
    end
  endtask

  // Pick a fresh line on a bank not yet taken
  function automatic logic [33:0] line_on_free_bank(input logic [33:0] base);
    logic [33:0] line;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      line = random_line(base, 20);
      if (!used_index.exists(model.index_of(line)) && !bank_taken[model.bank_of(line)]) begin
        used_index[model.index_of(line)] = 1;
        bank_taken[model.bank_of(line)] = 1;
        return line;
      end
    end
    fail("no free bank left for a test line");
    return line;
  endfunction

  // Look up one line and check its tree
  task automatic probe(input logic [33:0] line, input string where);
    send_trigger(line, SOURCE_LOOKUP, 2);
    settle(where);
  endtask

  // ---------------------------------------------------------------------------
  // Workload: sustained triggers over random and strided graphs

  task automatic run_workload();
    logic [33:0] nodes [$];
    int          successor [$][4];
    int          pool_of [$];
    int          pool_first [5];
    int          pool_size [5];
    int          visits [$];
    logic [33:0] stride [5];
    int          walk_length;
    int          window_start;
    int          window_end;
    longint      window_cycles [2];
    longint      window_triggers [2];
    logic [31:0] opening [8];
    logic [31:0] closing [8];
    int          current;
    longint      walk_base;
    real         interval;
    real         lookups;

    start_up(0);
    stride = '{34'd0, 34'd16, 34'd64, 34'd256, 34'd4096};
    pool_size = '{48, 48, 48, 48, 16};

    // Place every pool on its own region, one table entry per line
    for (int p = 0; p < 5; p++) begin
      logic [33:0] base;
      pool_first[p] = nodes.size();
      base = {4'(p + 1), 30'h0} + (34'(p) << 25);
      for (int i = 0; i < pool_size[p]; i++) begin
        logic [33:0] line;
        for (int attempt = 0; attempt < 64; attempt++) begin
          line = stride[p] == 0 ? random_line(base, 20) : base + 34'(i) * stride[p] + 34'(attempt);
          if (!used_index.exists(model.index_of(line))) begin
            break;
          end
        end
        if (used_index.exists(model.index_of(line))) begin
          fail("workload lines do not fit the table");
        end
        used_index[model.index_of(line)] = 1;
        nodes.push_back(line);
        pool_of.push_back(p);
        visits.push_back(0);
      end
    end

    // Give every line four successors in its own pool
    foreach (nodes[n]) begin
      int p;
      int i;
      int size;
      int steps [4];
      p = pool_of[n];
      i = n - pool_first[p];
      size = pool_size[p];
      steps = '{1, 2, 3, 5};
      successor.push_back('{0, 0, 0, 0});
      for (int k = 0; k < 4; k++) begin
        if (stride[p] == 0) begin
          successor[n][k] = pool_first[p] + (i + 1 + 7 * k + (i % 5)) % size;
        end else begin
          successor[n][k] = pool_first[p] + (i + steps[k]) % size;
        end
      end
    end

    // Allow every line reachable in one to three steps
    foreach (nodes[n]) begin
      for (int a = 0; a < 4; a++) begin
        int s1;
        s1 = successor[n][a];
        model.allow(nodes[s1], 32'h0000_FE00);
        for (int b = 0; b < 4; b++) begin
          int s2;
          s2 = successor[s1][b];
          model.allow(nodes[s2], 32'h00FE_0000);
          for (int c = 0; c < 4; c++) begin
            model.allow(nodes[successor[s2][c]], 32'hFE00_0000);
          end
        end
      end
    end
    model.mode = MODE_LOOSE;

    // Train every edge once with lookups off
    $display("%0t workload: training %0d lines in five pools", $time, nodes.size());
    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    for (int k = 0; k < 4; k++) begin
      foreach (nodes[n]) begin
        while (trigger_queue.size() >= 6) begin
          @(core_edge);
        end
        post_trigger(nodes[n], 8'h00, 0);
        post_trigger(nodes[successor[n][k]], 8'h00, 0);
        post_trigger(breaker(nodes[n]), 8'h00, 0);
      end
    end
    wait_triggers();

    // Walk the graphs back to back with training and lookups on
    configure(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    snapshot();
    opening = counters;
    pf_ready_percent = 75;
    walk_base = trigger_count;
    walk_length = 3000;
    window_start = 600;
    window_end = 2600;
    $display("%0t workload: walking %0d triggers, pf_ready high 75%% of cycles", $time, walk_length);
    fork
      begin
        current = 0;
        for (int t = 0; t < walk_length; t++) begin
          int p;
          int next;
          if (t % 100 == 0) begin
            p = (t / 100) % 5;
            current = pool_first[p] + $urandom_range(pool_size[p] - 1);
          end
          while (trigger_queue.size() >= 4) begin
            @(core_edge);
          end
          post_trigger(nodes[current], 8'h00, 0);
          next = successor[current][visits[current] % 4];
          visits[current]++;
          current = next;
        end
        wait_triggers();
      end
      begin
        while (trigger_count - walk_base < window_start) begin
          @(core_edge);
        end
        window_cycles[0] = cycle;
        window_triggers[0] = trigger_count;
        while (trigger_count - walk_base < window_end) begin
          @(core_edge);
        end
        window_cycles[1] = cycle;
        window_triggers[1] = trigger_count;
      end
    join

    pf_ready_percent = 100;
    wait_quiet(100);
    snapshot();
    closing = counters;
    interval = real'(window_cycles[1] - window_cycles[0]) / real'(window_triggers[1] - window_triggers[0]);
    lookups = real'(closing[2] - opening[2]) / real'(closing[0] - opening[0]);
    $display("%0t workload: %0d triggers in %0d cycles of the window, %0d lookups over %0d triggers of the walk",
             $time, window_triggers[1] - window_triggers[0], window_cycles[1] - window_cycles[0],
             closing[2] - opening[2], closing[0] - opening[0]);
    $display("FIGURE trigger_interval_cycles %0.3f", interval);
    $display("FIGURE lookups_per_trigger %0.3f", lookups);

    // Check the totals once idle
    pf_ready_percent = 100;
    wait_quiet(100);
    check_counters("workload", 0);
    if (counters[0] != 32'(trigger_count) || counters[3] != 32'(prefetch_count)) begin
      fail("workload: trigger or prefetch counter differs from the handshakes seen");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency: isolated depth-three trees with pf_ready high

  task automatic run_latency();
    logic [33:0] roots [$];
    edge_t       edges [$];
    edge_t       all_edges [$];
    logic [33:0] root;
    int          counts [14];
    longint      first_worst;
    longint      last_worst;

    start_up(0);
    counts = '{2, 1, 2, 1, 2, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    for (int t = 0; t < 6; t++) begin
      make_tree({4'(t + 1), 30'h0}, 1, counts, root, edges);
      roots.push_back(root);
      foreach (edges[i]) begin
        all_edges.push_back(edges[i]);
      end
    end
    configure_split(32'h111, 32'h3);
    $display("%0t latency: training %0d trees", $time, roots.size());
    train_edges(all_edges, 0);
    wait_quiet(40);

    model.mode = MODE_EXACT;
    record_prefetches = 1;
    first_worst = 0;
    last_worst = 0;
    foreach (roots[t]) begin
      longint trigger_edge;
      longint first;
      longint last;
      prefetch_edges.delete();
      send_trigger(roots[t], SOURCE_LOOKUP, 5);
      trigger_edge = last_trigger_edge;
      settle($sformatf("latency tree %0d", t));
      if (prefetch_edges.size() != 10) begin
        fail($sformatf("latency tree %0d gave %0d prefetches, expected 10", t, prefetch_edges.size()));
        continue;
      end
      first = prefetch_edges[0] - trigger_edge;
      last = prefetch_edges[prefetch_edges.size() - 1] - trigger_edge;
      $display("%0t latency tree %0d: first prefetch after %0d cycles, last after %0d", $time, t, first, last);
      first_worst = first > first_worst ? first : first_worst;
      last_worst = last > last_worst ? last : last_worst;
    end
    record_prefetches = 0;
    $display("FIGURE latency_first_cycles %0d", first_worst);
    $display("FIGURE latency_last_cycles %0d", last_worst);
    run_latency_neighbours();
    check_counters("latency", 1);
  endtask

  // Find the recorded handshake edge of a line, or -1
  function automatic longint edge_of(input logic [33:0] line, input bit trigger);
    if (trigger) begin
      foreach (trigger_lines[i]) begin
        if (trigger_lines[i] == line) begin
          return trigger_edges[i];
        end
      end
    end else begin
      foreach (prefetch_lines[i]) begin
        if (prefetch_lines[i] == line) begin
          return prefetch_edges[i];
        end
      end
    end
    return -1;
  endfunction

  // Compare a prefetch with its place in the latency table
  function automatic void expect_edge(input string where, input logic [33:0] line, input longint origin, input longint offset);
    longint seen;
    seen = edge_of(line, 0);
    if (seen < 0) begin
      fail($sformatf("%s: prefetch 0x%09h never came", where, line));
    end else if (seen - origin != offset) begin
      fail($sformatf("%s: prefetch 0x%09h after %0d cycles, expected %0d", where, line, seen - origin, offset));
    end
  endfunction

  // Trees next to younger trees and level-1 reads
  // Every line of a round sits on its own bank, so the trees meet only on the
  // lookup ports. Each round takes three contexts, which walks the context
  // allocation over all sixteen starting points.
  task automatic run_latency_neighbours();
    logic [33:0] older [16][6];
    logic [33:0] younger [16][4];
    logic [33:0] chain [16][6];
    edge_t       edges [$];

    // Build the older and younger trees
    // The older tree has one depth-3 node, below the weaker child of S2 (slot
    // 3). The younger tree follows five cycles later, so its S2 (slot 2 of the
    // next context) wants the same port in the same cycle.
    for (int r = 0; r < 16; r++) begin
      logic [33:0] base;
      base = {4'(r % 8 + 8), 30'h0} + (34'(r) << 22);
      bank_taken = '{default: 0};
      for (int i = 0; i < 6; i++) begin
        older[r][i] = line_on_free_bank(base);
      end
      for (int i = 0; i < 4; i++) begin
        younger[r][i] = line_on_free_bank(base);
      end
      edges.push_back('{older[r][0], older[r][1], 2});
      edges.push_back('{older[r][0], older[r][2], 1});
      edges.push_back('{older[r][2], older[r][3], 2});
      edges.push_back('{older[r][2], older[r][4], 1});
      edges.push_back('{older[r][4], older[r][5], 1});
      edges.push_back('{younger[r][0], younger[r][1], 2});
      edges.push_back('{younger[r][0], younger[r][2], 1});
    end

    // Build the chains and their untrained neighbours
    for (int r = 0; r < 16; r++) begin
      logic [33:0] base;
      base = {4'(r % 8 + 8), 30'h0} + (34'(r) << 22) + 34'h0_0020_0000;
      bank_taken = '{default: 0};
      for (int i = 0; i < 6; i++) begin
        chain[r][i] = line_on_free_bank(base);
      end
      edges.push_back('{chain[r][0], chain[r][1], 1});
      edges.push_back('{chain[r][1], chain[r][2], 1});
      edges.push_back('{chain[r][2], chain[r][3], 1});
    end
    $display("%0t latency: training 32 rounds of trees with neighbours", $time);
    train_edges(edges, 0);
    wait_quiet(40);

    // Check the older tree against a younger one on the same port
    record_prefetches = 1;
    for (int r = 0; r < 16; r++) begin
      longint origin;
      string where;
      where = $sformatf("older tree %0d", r);
      prefetch_edges.delete();
      prefetch_lines.delete();
      trigger_edges.delete();
      trigger_lines.delete();
      post_trigger(older[r][0], SOURCE_LOOKUP, 4);
      post_trigger(younger[r][0], SOURCE_LOOKUP, 4);
      post_trigger(younger[r][3], SOURCE_LOOKUP, 1);
      wait_triggers();
      settle(where);
      origin = edge_of(older[r][0], 1);
      if (edge_of(younger[r][0], 1) - origin != 5) begin
        fail($sformatf("%s: younger trigger taken %0d cycles after the older one, expected 5", where, edge_of(younger[r][0], 1) - origin));
      end
      expect_edge(where, older[r][5], origin, 19);
    end

    // Check a chain against level-1 reads of untrained lines beside it
    for (int r = 0; r < 16; r++) begin
      longint origin;
      string where;
      where = $sformatf("chain %0d", r);
      prefetch_edges.delete();
      prefetch_lines.delete();
      trigger_edges.delete();
      trigger_lines.delete();
      post_trigger(chain[r][0], SOURCE_LOOKUP, 4);
      post_trigger(chain[r][4], SOURCE_LOOKUP, 4);
      post_trigger(chain[r][5], SOURCE_LOOKUP, 0);
      wait_triggers();
      settle(where);
      origin = edge_of(chain[r][0], 1);
      expect_edge(where, chain[r][1], origin, 9);
      expect_edge(where, chain[r][2], origin, 14);
      expect_edge(where, chain[r][3], origin, 19);
      if (edge_of(chain[r][4], 1) - origin != 5) begin
        fail($sformatf("%s: first neighbour taken %0d cycles after the chain, expected 5", where, edge_of(chain[r][4], 1) - origin));
      end
    end
    record_prefetches = 0;
    $display("%0t latency: neighbour rounds done", $time);
  endtask

  // ---------------------------------------------------------------------------
  // Cases written by the reference model

  task automatic run_one_case(input string name);
    logic [63:0] stimulus [0:8191];
    logic [63:0] expected [0:16383];
    int          file;
    int          trigger;
    int          expected_count;
    int          next_expected;
    string       trig_file;
    string       exp_file;

    trig_file = {case_directory, "/", name, ".trig"};
    exp_file = {case_directory, "/", name, ".exp"};
    file = $fopen(trig_file, "r");
    if (file == 0) begin
      fail($sformatf("case %s: %s is missing", name, trig_file));
      return;
    end
    $fclose(file);
    file = $fopen(exp_file, "r");
    if (file == 0) begin
      fail($sformatf("case %s: %s is missing", name, exp_file));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 8192; i++) begin
      stimulus[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < 16384; i++) begin
      expected[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh(trig_file, stimulus);
    $readmemh(exp_file, expected);

    // Start each case from both resets
    fork
      core_reset_pulse(4);
      ring_reset_pulse(4);
    join
    repeat (4) @(ring.ring_edge);
    shadow_defaults();
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    wait_transfer();
    model.mode = MODE_FILE;

    expected_count = 0;
    while (expected_count < 16384 && expected[expected_count] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      expected_count++;
    end
    $display("%0t case %s: %0d expected prefetches", $time, name, expected_count);

    trigger = 0;
    next_expected = 0;
    for (int i = 0; i < 8192; i++) begin
      logic [63:0] word;
      word = stimulus[i];
      if (word[63:48] == 16'hFFFF) begin
        wait_triggers();
        if (word[47:40] == 8'hFF) begin
          break;
        end else if (word[47:40] == 8'h01) begin
          reg_write(word[39:32], word[31:0]);
          wait_transfer();
        end else if (word[47:40] == 8'h02) begin
          wait_quiet(600);
        end else begin
          fail($sformatf("case %s: unknown command word 0x%016h", name, word));
        end
      end else begin
        post_trigger(word[33:0], word[47:40], int'(word[63:48]));
        while (next_expected < expected_count && int'(expected[next_expected][63:48]) <= trigger) begin
          if (int'(expected[next_expected][63:48]) < trigger) begin
            fail($sformatf("case %s: expected line %0d is out of trigger order", name, next_expected));
          end
          model.expect_exact(expected[next_expected][33:0], expected[next_expected][36:34],
                             expected[next_expected][38:37], trigger);
          next_expected++;
        end
        trigger++;
      end
    end
    wait_triggers();
    wait_quiet(600);
    if (next_expected != expected_count) begin
      fail($sformatf("case %s: %0d expected prefetches name triggers that were never sent", name, expected_count - next_expected));
    end
    void'(model.check_drained($sformatf("case %s", name)));
    $display("%0t case %s: %0d triggers done", $time, name, trigger);
  endtask

  task automatic run_cases();
    string names [11];
    names = '{"learn_basic", "filters", "round_robin", "halving", "reject", "thresholds", "strides",
              "tree_dupes", "history", "held_entry", "clear"};
    start_up(0);
    foreach (names[i]) begin
      run_one_case(names[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Training rules

  task automatic run_training();
    edge_t       edges [$];
    logic [33:0] root;
    logic [33:0] a;
    logic [33:0] b;
    logic [33:0] c;
    logic [33:0] lines [$];
    int          counts [14];

    start_up(0);
    configure_split(32'h111, 32'h3);
    model.mode = MODE_EXACT;

    // Learn a tree and read it back
    $display("%0t training: basic tree", $time);
    counts = '{3, 2, 2, 1, 3, 1, 1, 2, 1, 1, 0, 0, 0, 0};
    make_tree(34'h0_1000_0000, 0, counts, root, edges);
    train_edges(edges, 1);
    probe(root, "basic tree");

    // Replace the weakest successor with the round-robin pointer
    // A full entry of count-one deltas followed alternately by two new lines
    // must learn both of them and rank them first.
    $display("%0t training: round-robin replacement", $time);
    a = fresh_line(34'h0_2000_0000, 18);
    for (int k = 0; k < 4; k++) begin
      lines.push_back(fresh_line(34'h0_2000_0000, 18));
      train_pair(a, lines[k], 1);
    end
    for (int k = 0; k < 3; k++) begin
      train_pair(a, a + 1, 0);
      train_pair(a, a + 2, 0);
    end
    configure_split(32'h111, 32'h1);
    probe(a, "round robin");
    configure_split(32'h111, 32'h3);

    // Halve every count when a count of seven is incremented
    $display("%0t training: halving", $time);
    a = fresh_line(34'h0_3000_0000, 18);
    b = fresh_line(34'h0_3000_0000, 18);
    c = fresh_line(34'h0_3000_0000, 18);
    train_pair(a, c, 0);
    for (int k = 0; k < 8; k++) begin
      train_pair(a, b, 0);
      if (k == 5) begin
        probe(a, "halving before saturation");
      end
    end
    probe(a, "halving after saturation");

    // Reallocate an entry on a tag miss
    $display("%0t training: tag miss reallocation", $time);
    a = fresh_line(34'h0_4000_0000, 18);
    b = fresh_line(34'h0_4000_0000, 18);
    c = a ^ 34'h0_0001_0000 ^ 34'h0_0000_1000;
    train_pair(a, b, 0);
    train_pair(c, b, 0);
    probe(a, "evicted entry");
    probe(c, "reallocated entry");

    // Reject zero and out-of-range deltas, keep the range ends
    $display("%0t training: delta range", $time);
    a = fresh_line(34'h0_5000_0000, 18);
    send_trigger(a, SOURCE_TRAIN, 1);
    send_trigger(a, SOURCE_TRAIN, 1);
    send_trigger(a + 34'h80_0000, SOURCE_TRAIN, 1);
    send_trigger(breaker(a), SOURCE_TRAIN, 1);
    b = fresh_line(34'h0_6000_0000, 18);
    train_pair(b, b + 34'h7F_FFFF, 0);
    c = fresh_line(34'h0_7000_0000, 18);
    train_pair(c, c - 34'h80_0000, 0);
    send_trigger(c, SOURCE_TRAIN, 1);
    send_trigger(c - 34'h80_0001, SOURCE_TRAIN, 1);
    send_trigger(breaker(c), SOURCE_TRAIN, 1);
    used_index[model.index_of(34'h3_FFFF_FFF0)] = 1;
    train_pair(34'h3_FFFF_FFF0, 34'h0_0000_0010, 0);
    probe(34'h3_FFFF_FFF0, "wrapping delta");
    probe(b, "largest delta");
    probe(c, "smallest delta");
    probe(a, "rejected deltas");
    check_counters("training rules", 1);

    // Train with the lookup filter disagreeing
    $display("%0t training: filters disagree, lookups off", $time);
    run_training_filters();

    // Keep the held entry current
    $display("%0t training: held entry", $time);
    run_held_entry();

    // Train back to back on a random graph, then read every tree
    $display("%0t training: sustained training", $time);
    run_sustained_training();
    check_counters("training", 1);
  endtask

  // Filters that disagree, and warm-up with lookups off
  task automatic run_training_filters();
    logic [33:0] p;
    logic [33:0] q;
    logic [33:0] r;

    // Lookup passes source 0x01 only, training passes every source
    configure(32'h3, 32'h111, 32'h3, 32'h0, {16'h0, 8'hFF, 8'h01});
    p = fresh_line(34'h0_8000_0000, 18);
    q = fresh_line(34'h0_8000_0000, 18);
    r = fresh_line(34'h0_8000_0000, 18);
    send_trigger(p, 8'h02, 0);
    send_trigger(q, 8'h02, 0);
    send_trigger(r, 8'h02, 0);
    send_trigger(p, 8'h02, 3);
    send_trigger(r, 8'h02, 0);
    send_trigger(breaker(p), 8'h02, 0);
    wait_quiet(40);
    configure_split(32'h111, 32'h3);
    probe(p, "filters disagree, first line");
    probe(q, "filters disagree, second line");

    // Warm up with lookups off
    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    p = fresh_line(34'h0_9000_0000, 18);
    q = fresh_line(34'h0_9000_0000, 18);
    r = fresh_line(34'h0_9000_0000, 18);
    for (int k = 0; k < 3; k++) begin
      send_trigger(p, 8'h00, 0);
      send_trigger(q, 8'h00, 0);
      send_trigger(r, 8'h00, 0);
    end
    send_trigger(breaker(r), 8'h00, 0);
    configure_split(32'h111, 32'h3);
    probe(p, "lookups off, first line");
    probe(q, "lookups off, second line");
    probe(r, "lookups off, third line");

    // Depth limit zero gives training-only reads
    configure(32'h3, 32'h111, 32'h0, 32'h0, 32'h0);
    p = fresh_line(34'h0_A000_0000, 18);
    q = fresh_line(34'h0_A000_0000, 18);
    send_trigger(p, 8'h00, 0);
    send_trigger(q, 8'h00, 0);
    send_trigger(breaker(q), 8'h00, 0);
    configure_split(32'h111, 32'h3);
    probe(p, "depth limit zero");
  endtask

  // The held level-1 entry must follow every later write and a clear
  task automatic run_held_entry();
    logic [33:0] a;
    logic [33:0] b;
    logic [33:0] c;
    logic [33:0] p;
    logic [33:0] q;

    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    for (int gap = 0; gap < 4; gap++) begin
      a = fresh_line(34'h0_B000_0000, 18);
      b = fresh_line(34'h0_B000_0000, 18);
      c = fresh_line(34'h0_B000_0000, 18);
      send_trigger(a, 8'h00, 0);
      send_trigger(b, 8'h00, gap);
      send_trigger(a, 8'h00, gap);
      send_trigger(c, 8'h00, 25);
      send_trigger(breaker(c), 8'h00, 0);
    end
    wait_quiet(30);

    // Clear between a read and its pair
    p = fresh_line(34'h0_C000_0000, 18);
    q = fresh_line(34'h0_C000_0000, 18);
    train_pair(p, q, 0);
    send_trigger(p, 8'h00, 0);
    reg_write(REG_COMMAND, 32'h1);
    wait_transfer();
    model.clear_table();
    send_trigger(q, 8'h00, 0);
    send_trigger(breaker(q), 8'h00, 0);
    configure_split(32'h111, 32'h3);
    probe(p, "cleared held entry");
    probe(q, "after clear");
  endtask

  // Back-to-back training over a random graph
  task automatic run_sustained_training();
    logic [33:0] nodes [$];
    logic [33:0] next;
    int          current;

    for (int i = 0; i < 40; i++) begin
      nodes.push_back(fresh_line(34'h0_D000_0000, 21));
    end
    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    current = 0;
    for (int t = 0; t < 1200; t++) begin
      while (trigger_queue.size() >= 4) begin
        @(core_edge);
      end
      post_trigger(nodes[current], 8'h00, 0);
      current = $urandom_range(39);
      if ($urandom_range(9) == 0) begin
        post_trigger(breaker(nodes[current]), 8'h00, 0);
      end
    end
    wait_triggers();
    send_trigger(breaker(nodes[0]), 8'h00, 0);

    // Read back the two strongest successors of every line
    configure(32'h2, 32'h111, 32'h1, 32'h0, 32'h0);
    foreach (nodes[i]) begin
      send_trigger(nodes[i], 8'h00, 30);
    end
    settle("sustained training");
  endtask

  // ---------------------------------------------------------------------------
  // Merger

  task automatic run_merger();
    edge_t       edges [$];
    logic [33:0] t1;
    logic [33:0] t2;
    logic [33:0] s;
    logic [33:0] x;
    logic [33:0] root;
    int          counts [14];
    longint      issued;
    longint      reissued;
    bit          seen_again;

    start_up(0);
    configure_split(32'h111, 32'h3);
    model.mode = MODE_EXACT;

    // Same line from two trees, one at depth 2 and one at depth 1
    $display("%0t merger: one line from two trees", $time);
    for (int offset = 0; offset < 10; offset++) begin
      t1 = fresh_line(34'h1_0000_0000, 18);
      s = fresh_line(34'h1_0000_0000, 18);
      x = fresh_line(34'h1_0000_0000, 18);
      t2 = fresh_line(34'h1_0000_0000, 18);
      train_pair(t1, s, 0);
      train_pair(s, x, 0);
      train_pair(t2, x, 0);
      send_trigger(t1, SOURCE_LOOKUP, 3);
      send_trigger(t2, SOURCE_LOOKUP, offset);
      settle($sformatf("two trees, offset %0d", offset));
    end

    // Same line from both branches of one tree
    $display("%0t merger: one line from both branches", $time);
    for (int k = 0; k < 4; k++) begin
      t1 = fresh_line(34'h1_1000_0000, 18);
      s = fresh_line(34'h1_1000_0000, 18);
      t2 = fresh_line(34'h1_1000_0000, 18);
      x = fresh_line(34'h1_1000_0000, 18);
      train_pair(t1, s, k % 2 + 1);
      train_pair(t1, t2, 1);
      train_pair(s, x, 1);
      train_pair(t2, x, k / 2 + 1);
      train_pair(x, t1, 1);
      probe(t1, "both branches");
    end

    // A line already pending or in history is dropped
    $display("%0t merger: history", $time);
    t1 = fresh_line(34'h1_2000_0000, 18);
    x = fresh_line(34'h1_2000_0000, 18);
    train_pair(t1, x, 0);
    wait_quiet(20);
    record_prefetches = 1;
    prefetch_lines.delete();
    prefetch_edges.delete();
    send_trigger(t1, SOURCE_LOOKUP, 2);
    wait_quiet(30);
    if (prefetch_lines.size() != 1) begin
      fail("history: first lookup did not issue exactly one prefetch");
      issued = cycle;
    end else begin
      issued = prefetch_edges[0];
    end
    void'(model.check_drained("history first"));
    send_trigger(t1, SOURCE_LOOKUP, 100);
    wait_quiet(30);
    void'(model.check_drained("history repeat"));

    // Find when the entry expires
    // Probes every eight cycles go unanswered while the line is in history;
    // the first answered one must fall 256 to 512 cycles after the handshake.
    seen_again = 0;
    reissued = 0;
    while (!seen_again && cycle < issued + 700) begin
      prefetch_lines.delete();
      send_trigger(t1, SOURCE_LOOKUP, 7);
      wait_cycles(12);
      if (prefetch_lines.size() != 0) begin
        seen_again = 1;
        reissued = last_trigger_edge;
      end
    end
    wait_quiet(30);
    void'(model.check_drained("history expiry"));
    record_prefetches = 0;
    if (!seen_again) begin
      fail("history: the line never issued again");
    end else begin
      $display("%0t merger: line issued again from a trigger %0d cycles after its handshake", $time, reissued - issued);
      if (reissued - issued + 7 < 256 || reissued - issued > 512 + 12) begin
        fail($sformatf("history: entry expired %0d cycles after its handshake", reissued - issued));
      end
    end

    // Fill the queue with pf_ready low, then drain it
    $display("%0t merger: overflow", $time);
    run_overflow(34'h1_3000_0000, 24);

    // Meet the survivors of the insert stage
    $display("%0t merger: output register loaded from the insert stage", $time);
    run_merge_bypass(34'h1_4000_0000);
    $display("%0t merger: copy staged in the cycle before", $time);
    run_merge_staged(34'h1_5000_0000, 4);
    run_merge_staged(34'h1_6000_0000, 6);
    $display("%0t merger: copy of a staged survivor that overflowed", $time);
    run_merge_overflowed(34'h1_7000_0000);
    $display("%0t merger: equal copies in two cycles with the queue full", $time);
    run_merge_full(34'h1_8000_0000);
    $display("%0t merger: line 0 against empty slots", $time);
    run_merge_zero();
    check_counters("merger", 1);
  endtask

  // Count the recorded prefetches of a line
  function automatic int times_issued(input logic [33:0] line);
    int n;
    n = 0;
    foreach (prefetch_lines[i]) begin
      if (prefetch_lines[i] == line) begin
        n++;
      end
    end
    return n;
  endfunction

  // Record a merger case from a quiet output
  task automatic begin_case();
    wait_quiet(40);
    prefetch_edges.delete();
    prefetch_lines.delete();
    trigger_edges.delete();
    trigger_lines.delete();
    record_prefetches = 1;
  endtask

  // Check the distance between two trigger handshakes
  // The merger cases below rely on exact cycles, so a trigger taken late
  // would leave them testing nothing.
  function automatic void expect_spacing(input string where, input logic [33:0] first, input logic [33:0] second,
                                         input longint cycles);
    longint seen;
    seen = edge_of(second, 1) - edge_of(first, 1);
    if (seen != cycles) begin
      fail($sformatf("%s: triggers taken %0d cycles apart, expected %0d", where, seen, cycles));
    end
  endfunction

  function automatic void expect_times(input string where, input logic [33:0] line, input int times);
    if (times_issued(line) != times) begin
      fail($sformatf("%s: prefetch 0x%09h issued %0d times, expected %0d", where, line, times_issued(line), times));
    end
  endfunction

  // Read the duplicate and overflow counters
  task automatic read_drops(output longint duplicates, output longint overflow);
    snapshot();
    duplicates = counters[4];
    overflow = counters[5];
  endtask

  task automatic expect_drops(input string where, input longint duplicates, input longint overflow,
                              input longint duplicates_before, input longint overflow_before);
    longint duplicates_after;
    longint overflow_after;
    read_drops(duplicates_after, overflow_after);
    if (duplicates_after - duplicates_before != duplicates || overflow_after - overflow_before != overflow) begin
      fail($sformatf("%s: %0d duplicates and %0d overflow counted, expected %0d and %0d", where,
                     duplicates_after - duplicates_before, overflow_after - overflow_before, duplicates, overflow));
    end
  endtask

  // Load the output register from the insert stage
  // Tree t offers s1 and s2 in one cycle to an empty queue, so s1 goes
  // straight to the output register and s2 to an entry. Trees u and v, one
  // cycle apart, each offer one line, and v's line arrives while u's is being
  // taken, so it also goes straight to the register.
  task automatic run_merge_bypass(input logic [33:0] base);
    logic [33:0] t;
    logic [33:0] s1;
    logic [33:0] s2;
    logic [33:0] u;
    logic [33:0] v;
    logic [33:0] p;
    logic [33:0] q;
    longint origin;

    bank_taken = '{default: 0};
    t = line_on_free_bank(base);
    s1 = line_on_free_bank(base);
    s2 = line_on_free_bank(base);
    u = line_on_free_bank(base);
    v = line_on_free_bank(base);
    p = line_on_free_bank(base);
    q = line_on_free_bank(base);
    train_pair(t, s1, 0);
    train_pair(t, s1, 0);
    train_pair(t, s2, 0);
    train_pair(u, p, 0);
    train_pair(v, q, 0);
    wait_triggers();

    begin_case();
    send_trigger(t, SOURCE_LOOKUP, 2);
    settle("bypass, two survivors");
    origin = edge_of(t, 1);
    expect_edge("bypass, first survivor", s1, origin, 9);
    expect_edge("bypass, second survivor", s2, origin, 10);

    begin_case();
    post_trigger(u, SOURCE_LOOKUP, 2);
    post_trigger(v, SOURCE_LOOKUP, 0);
    wait_triggers();
    settle("bypass behind a handshake");
    expect_spacing("bypass behind a handshake", u, v, 1);
    origin = edge_of(u, 1);
    expect_edge("bypass behind a handshake", p, origin, 9);
    expect_edge("bypass behind a handshake", q, origin, 10);
    record_prefetches = 0;
  endtask

  // Drop a copy of the survivor staged in the cycle before
  // Tree a offers x at depth 2, 12 cycles after its trigger, and tree b
  // offers it at depth 1, 7 cycles after its own. Taken 4 cycles after a,
  // b's copy is staged when a's is compared. Taken 6 cycles after, a's copy
  // is staged when b's is compared. The later copy is a duplicate.
  task automatic run_merge_staged(input logic [33:0] base, input int spacing);
    logic [33:0] a;
    logic [33:0] y;
    logic [33:0] x;
    logic [33:0] b;
    longint duplicates;
    longint overflow;
    string where;

    where = $sformatf("copy staged before, trees %0d cycles apart", spacing);
    bank_taken = '{default: 0};
    a = line_on_free_bank(base);
    y = line_on_free_bank(base);
    x = line_on_free_bank(base);
    b = line_on_free_bank(base);
    train_pair(a, y, 0);
    train_pair(y, x, 0);
    train_pair(b, x, 0);
    wait_triggers();

    begin_case();
    read_drops(duplicates, overflow);
    post_trigger(a, SOURCE_LOOKUP, 2);
    post_trigger(b, SOURCE_LOOKUP, spacing - 1);
    wait_triggers();
    settle(where);
    expect_spacing(where, a, b, spacing);
    expect_times(where, x, 1);
    expect_edge(where, x, edge_of(a, 1), (spacing + 7 < 12 ? spacing + 7 : 12) + 2);
    expect_drops(where, 1, 0, duplicates, overflow);
    record_prefetches = 0;
  endtask

  // Keep a copy of a staged survivor that overflowed
  // Tree t1 offers a1 to a4 at depth 2 in the same cycle as tree t2 offers b1
  // and b2 at depth 1, so two of the six overflow: a1 and a2 or a3 and a4,
  // by port. In the next cycle tree t3 offers a1 and a3. The one that
  // overflowed must be inserted, and the other is a duplicate.
  task automatic run_merge_overflowed(input logic [33:0] base);
    logic [33:0] t1;
    logic [33:0] s1;
    logic [33:0] s2;
    logic [33:0] a [4];
    logic [33:0] t2;
    logic [33:0] b1;
    logic [33:0] b2;
    logic [33:0] t3;
    longint duplicates;
    longint overflow;
    string where;

    where = "copy of an overflowed survivor";
    bank_taken = '{default: 0};
    t1 = line_on_free_bank(base);
    s1 = line_on_free_bank(base);
    s2 = line_on_free_bank(base);
    for (int i = 0; i < 4; i++) begin
      a[i] = line_on_free_bank(base);
    end
    t2 = line_on_free_bank(base);
    b1 = line_on_free_bank(base);
    b2 = line_on_free_bank(base);
    t3 = line_on_free_bank(base);
    train_pair(t1, s1, 0);
    train_pair(t1, s1, 0);
    train_pair(t1, s2, 0);
    train_pair(s1, a[0], 0);
    train_pair(s1, a[0], 0);
    train_pair(s1, a[1], 0);
    train_pair(s2, a[2], 0);
    train_pair(s2, a[2], 0);
    train_pair(s2, a[3], 0);
    train_pair(t2, b1, 0);
    train_pair(t2, b1, 0);
    train_pair(t2, b2, 0);
    train_pair(t3, a[0], 0);
    train_pair(t3, a[0], 0);
    train_pair(t3, a[2], 0);
    wait_triggers();

    begin_case();
    model.mode = MODE_LOOSE;
    read_drops(duplicates, overflow);
    post_trigger(t1, SOURCE_LOOKUP, 2);
    post_trigger(t2, SOURCE_LOOKUP, 4);
    post_trigger(t3, SOURCE_LOOKUP, 0);
    wait_triggers();
    wait_quiet(40);
    expect_spacing(where, t1, t2, 5);
    expect_spacing(where, t1, t3, 6);
    expect_times(where, a[0], 1);
    expect_times(where, a[2], 1);
    if (times_issued(a[1]) + times_issued(a[3]) != 1) begin
      fail($sformatf("%s: a2 issued %0d times and a4 %0d times, expected one of them once", where,
                     times_issued(a[1]), times_issued(a[3])));
    end
    if (prefetch_lines.size() != 7) begin
      fail($sformatf("%s: %0d prefetches, expected 7", where, prefetch_lines.size()));
    end
    expect_drops(where, 1, 2, duplicates, overflow);
    $display("%0t merger: %s overflowed, and %s came back from tree t3", $time,
             times_issued(a[1]) == 0 ? "a1 and a2" : "a3 and a4", times_issued(a[1]) == 0 ? "a1" : "a3");
    record_prefetches = 0;
    model.mode = MODE_EXACT;
  endtask

  // Prefetch line 0
  // An unused slot of the insert stage holds a zero record, which must not
  // match a candidate for line 0. Tree u stages one survivor, so slots 1 to 3
  // are unused when tree t's line 0 is compared in the next cycle.
  task automatic run_merge_zero();
    logic [33:0] u;
    logic [33:0] p;
    logic [33:0] t;

    used_index[model.index_of(34'h0)] = 1;
    u = fresh_line(34'h0_0010_0000, 16);
    p = fresh_line(34'h0_0010_0000, 16);
    t = fresh_line(34'h0_0010_0000, 16);
    train_pair(u, p, 0);
    train_pair(t, 34'h0, 0);
    wait_triggers();
    begin_case();
    post_trigger(u, SOURCE_LOOKUP, 2);
    post_trigger(t, SOURCE_LOOKUP, 0);
    wait_triggers();
    settle("line 0");
    expect_spacing("line 0", u, t, 1);
    expect_times("line 0", 34'h0, 1);
    record_prefetches = 0;
  endtask

  // Overflow equal copies in two cycles running
  // With the queue full, tree b's copy of x overflows, so tree a's copy in
  // the next cycle is compared with nothing and overflows too.
  task automatic run_merge_full(input logic [33:0] base);
    edge_t       edges [$];
    edge_t       all_edges [$];
    logic [33:0] roots [$];
    logic [33:0] root;
    int          counts [14];
    logic [33:0] a;
    logic [33:0] y;
    logic [33:0] x;
    logic [33:0] b;
    longint duplicates;
    longint overflow;
    string where;

    where = "copies with the queue full";
    counts = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    for (int t = 0; t < 4; t++) begin
      make_tree(base, 0, counts, root, edges);
      roots.push_back(root);
      foreach (edges[i]) begin
        all_edges.push_back(edges[i]);
      end
    end
    bank_taken = '{default: 0};
    a = line_on_free_bank(base + 34'h0_0800_0000);
    y = line_on_free_bank(base + 34'h0_0800_0000);
    x = line_on_free_bank(base + 34'h0_0800_0000);
    b = line_on_free_bank(base + 34'h0_0800_0000);
    all_edges.push_back('{a, y, 1});
    all_edges.push_back('{y, x, 1});
    all_edges.push_back('{b, x, 1});
    train_edges(all_edges, 0);

    // Fill the queue with 40 lines behind a stalled output
    begin_case();
    model.mode = MODE_LOOSE;
    pf_ready_percent = 0;
    foreach (roots[t]) begin
      post_trigger(roots[t], SOURCE_LOOKUP, 20);
    end
    wait_triggers();
    wait_cycles(60);
    read_drops(duplicates, overflow);
    post_trigger(a, SOURCE_LOOKUP, 2);
    post_trigger(b, SOURCE_LOOKUP, 3);
    wait_triggers();
    wait_cycles(40);
    expect_spacing(where, a, b, 4);
    expect_drops(where, 0, 3, duplicates, overflow);
    if (!pf_valid) begin
      fail($sformatf("%s: pf_valid low with a full queue", where));
    end
    pf_ready_percent = 100;
    wait_quiet(60);
    expect_times(where, x, 0);
    expect_times(where, y, 0);
    if (prefetch_lines.size() != 28) begin
      fail($sformatf("%s: %0d prefetches drained, expected the 28 queued", where, prefetch_lines.size()));
    end
    record_prefetches = 0;
    model.mode = MODE_EXACT;
  endtask

  // Many fresh trees behind a stalled output
  task automatic run_overflow(input logic [33:0] base, input int trees);
    edge_t       edges [$];
    edge_t       all_edges [$];
    logic [33:0] roots [$];
    logic [33:0] root;
    int          counts [14];
    bit          seen [logic [33:0]];
    int          drained;

    counts = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    for (int t = 0; t < trees; t++) begin
      make_tree(base, 0, counts, root, edges);
      roots.push_back(root);
      foreach (edges[i]) begin
        all_edges.push_back(edges[i]);
      end
    end
    train_edges(all_edges, 0);
    wait_quiet(40);
    model.mode = MODE_LOOSE;
    pf_ready_percent = 0;
    record_prefetches = 1;
    prefetch_lines.delete();
    foreach (roots[t]) begin
      post_trigger(roots[t], SOURCE_LOOKUP, 0);
    end
    wait_triggers();
    overflow_roots = roots;
    wait_cycles(300);
    if (!pf_valid) begin
      fail("overflow: pf_valid low with a full queue");
    end
    pf_ready_percent = 100;
    wait_quiet(60);
    record_prefetches = 0;
    drained = prefetch_lines.size();
    foreach (prefetch_lines[i]) begin
      if (seen.exists(prefetch_lines[i])) begin
        fail($sformatf("overflow: line 0x%09h issued twice", prefetch_lines[i]));
      end
      seen[prefetch_lines[i]] = 1;
    end
    $display("%0t merger: %0d prefetches drained after the stall", $time, drained);
    if (drained < 24 || drained > 49) begin
      fail($sformatf("overflow: %0d entries drained, the queue holds 24 to 48", drained));
    end
    model.mode = MODE_EXACT;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  task automatic run_config();
    edge_t       edges [$];
    edge_t       all_edges [$];
    logic [33:0] roots [$];
    logic [33:0] root;
    int          counts [14];
    logic [31:0] threshold_values [8];
    logic [31:0] control;

    start_up(0);
    configure_split(32'h111, 32'h3);
    model.mode = MODE_EXACT;

    // Build trees with varied counts
    for (int t = 0; t < 6; t++) begin
      for (int i = 0; i < 14; i++) begin
        counts[i] = $urandom_range(7, 1);
      end
      make_tree({4'(t + 1), 30'h0} + 34'h0_1000_0000, 0, counts, root, edges);
      roots.push_back(root);
      foreach (edges[i]) begin
        all_edges.push_back(edges[i]);
      end
    end
    $display("%0t config: training %0d trees with varied counts", $time, roots.size());
    train_edges(all_edges, 0);

    // Thresholds and depth limits
    threshold_values = '{32'h111, 32'h222, 32'h135, 32'h531, 32'h444, 32'h000, 32'h777, 32'h246};
    for (int k = 0; k < 8; k++) begin
      logic [31:0] limit;
      limit = k % 4;
      configure_split(threshold_values[k], limit);
      $display("%0t config: threshold 0x%03h, depth limit %0d", $time, threshold_values[k], limit);
      foreach (roots[t]) begin
        send_trigger(roots[t], SOURCE_LOOKUP, 25);
      end
      wait_quiet(600);
      void'(model.check_drained($sformatf("threshold 0x%03h depth %0d", threshold_values[k], limit)));
    end

    // Enables and source filters
    for (int k = 0; k < 6; k++) begin
      logic [31:0] train_source;
      logic [31:0] lookup_source;
      control = $urandom_range(3);
      train_source = {16'h0, 8'($urandom), 8'($urandom)};
      lookup_source = {16'h0, 8'($urandom) & 8'hF3, 8'($urandom)};
      configure(control | 32'h2, 32'h111, 32'h3, train_source, lookup_source);
      $display("%0t config: control %0d, train source 0x%04h, lookup source 0x%04h", $time, control | 2, train_source, lookup_source);
      foreach (roots[t]) begin
        send_trigger(roots[t], 8'($urandom), 25);
      end
      wait_quiet(600);
      void'(model.check_drained("source filters"));
    end
    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    foreach (roots[t]) begin
      send_trigger(roots[t], 8'h00, 25);
    end
    wait_quiet(100);
    void'(model.check_drained("lookups disabled"));
    check_counters("config", 1);

    // Change thresholds and depth limit in mid-traffic
    $display("%0t config: changes in mid-traffic", $time);
    configure_split(32'h111, 32'h3);
    model.mode = MODE_LOOSE;
    model.permissive = 1;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] thresholds;
      logic [31:0] limit;
      thresholds = {20'h0, 1'b0, 3'($urandom_range(4, 1)), 1'b0, 3'($urandom_range(4, 1)), 1'b0, 3'($urandom_range(4, 1))};
      limit = $urandom_range(3, 1);
      enforce_config = 0;
      fork
        begin
          for (int t = 0; t < 600; t++) begin
            while (trigger_queue.size() >= 4) begin
              @(core_edge);
            end
            post_trigger(roots[$urandom_range(roots.size() - 1)], SOURCE_LOOKUP, 0);
          end
          wait_triggers();
        end
        begin
          wait_cycles(200);
          reg_write(REG_THRESHOLD, thresholds);
          reg_write(REG_DEPTH_LIMIT, limit);
          wait_transfer();
          wait_cycles(150);
          enforce_threshold = thresholds;
          enforce_limit = limit[1:0];
          enforce_config = 1;
        end
      join
      enforce_config = 0;
      shadow[REG_THRESHOLD] = thresholds;
      shadow[REG_DEPTH_LIMIT] = limit;
      model.set_config(shadow[REG_CONTROL], thresholds, limit, shadow[REG_TRAIN_SOURCE], shadow[REG_LOOKUP_SOURCE]);
      wait_quiet(40);
    end
    model.permissive = 0;
    model.mode = MODE_EXACT;
    wait_quiet(600);
    configure_split(32'h111, 32'h3);
    foreach (roots[t]) begin
      send_trigger(roots[t], SOURCE_LOOKUP, 25);
    end
    wait_quiet(100);
    void'(model.check_drained("after mid-traffic changes"));

    // Clear the table after every context has run full trees
    // The clear waits for every lookup to return, so a lookup that is never
    // retired holds trig_ready low for good.
    $display("%0t config: table clear after full trees", $time);
    reg_write(REG_COMMAND, 32'h1);
    wait_transfer();
    model.clear_table();
    begin
      longint asked;
      asked = cycle;
      send_trigger(roots[0], SOURCE_LOOKUP, 0);
      $display("%0t config: first trigger taken %0d cycles after the clear transfer", $time, cycle - asked);
      if (cycle - asked > 400) begin
        fail($sformatf("config: trigger taken %0d cycles after the clear transfer, limit 400", cycle - asked));
      end
    end
    wait_quiet(60);
    foreach (roots[t]) begin
      send_trigger(roots[t], SOURCE_LOOKUP, 25);
    end
    wait_quiet(60);
    void'(model.check_drained("after the table clear"));
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure

  task automatic run_backpressure();
    edge_t       edges [$];
    logic [33:0] root;
    int          counts [14];
    longint      start_cycle;
    longint      start_triggers;
    real         interval;

    start_up(0);
    configure_split(32'h111, 32'h3);
    model.mode = MODE_EXACT;
    counts = '{3, 2, 2, 1, 3, 1, 1, 2, 1, 1, 0, 0, 0, 0};

    // Isolated trees under random stalls
    $display("%0t backpressure: isolated trees with random stalls", $time);
    for (int t = 0; t < 8; t++) begin
      make_tree(34'h2_0000_0000, 0, counts, root, edges);
      train_edges(edges, 0);
      pf_ready_percent = 10 + 10 * t;
      send_trigger(root, SOURCE_LOOKUP, 3);
      wait_cycles(200);
      pf_ready_percent = 100;
      settle($sformatf("stalled tree %0d", t));
    end

    // Triggers keep their rate behind a long stall
    $display("%0t backpressure: 3000 cycles of pf_ready low", $time);
    run_overflow(34'h2_1000_0000, 16);
    model.mode = MODE_LOOSE;
    pf_ready_percent = 0;
    start_cycle = cycle;
    start_triggers = trigger_count;
    for (int t = 0; t < 1200; t++) begin
      while (trigger_queue.size() >= 4) begin
        @(core_edge);
      end
      post_trigger(overflow_roots[t % overflow_roots.size()], SOURCE_LOOKUP, 0);
    end
    wait_triggers();
    interval = real'(cycle - start_cycle) / real'(trigger_count - start_triggers);
    $display("%0t backpressure: %0.2f cycles per trigger with the output stalled", $time, interval);
    if (interval > 2.2) begin
      fail($sformatf("backpressure: triggers slowed to %0.2f cycles each behind a stalled output", interval));
    end
    wait_cycles(600);
    pf_ready_percent = 40;
    wait_quiet(200);
    pf_ready_percent = 100;
    model.mode = MODE_EXACT;
    check_counters("backpressure", 1);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring

  task automatic run_ring();
    logic [15:0] header;
    logic [31:0] data;
    logic [15:0] status;
    bit          complete;
    logic [1:0]  code;
    logic [31:0] value;
    logic [31:0] masks [8];
    logic [31:0] resets [8];

    start_up(0);

    // Reset values and identity
    $display("%0t ring: reset values", $time);
    resets = '{32'h4D50_4601, 32'h3, 32'h111, 32'h3, 32'h0, 32'h0, 32'h0, 32'h1};
    for (int a = 0; a < 7; a++) begin
      expect_register(8'(a), resets[a]);
    end
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b01 || value[31:4] != 0) begin
      fail($sformatf("STATUS reads 0x%08h after start-up", value));
    end

    // Write and read back every writable register
    $display("%0t ring: register write and read-back", $time);
    masks = '{32'h0, 32'h3, 32'h777, 32'h3, 32'hFFFF, 32'hFFFF, 32'h0, 32'h0};
    for (int k = 0; k < 6; k++) begin
      for (int a = 1; a < 6; a++) begin
        value = {$urandom};
        reg_write(8'(a), value);
        expect_register(8'(a), value & masks[a]);
        shadow[a] = value & masks[a];
      end
    end
    wait_transfer();

    // Read-only, write-only and unknown registers
    $display("%0t ring: status codes", $time);
    for (int k = 0; k < 12; k++) begin
      logic [7:0] address;
      address = k < 4 ? 8'(k == 0 ? 0 : k == 1 ? 7 : k == 2 ? 8'h10 : 8'h17) : 8'($urandom_range(255, 8));
      if (address >= 8'h10 && address <= 8'h17 && k >= 4) begin
        address = 8'h20;
      end
      ring.write(address, 32'hFFFF_FFFF, code, complete);
      if (!complete || code != CODE_ERROR) begin
        fail($sformatf("write of register 0x%02h gave status %0d, expected error", address, code));
      end
      if (address > 8'h07 && !(address >= 8'h10 && address <= 8'h17)) begin
        ring.read(address, value, code, complete);
        if (!complete || code != CODE_ERROR || value != 0) begin
          fail($sformatf("read of unknown register 0x%02h gave status %0d data 0x%08h", address, code, value));
        end
      end
    end
    expect_register(REG_ID, 32'h4D50_4601);
    expect_register(REG_COMMAND, 32'h0);
    for (int opcode = 2; opcode < 4; opcode++) begin
      ring.access(2'(opcode), 6'd1, REG_CONTROL, 32'h0, 16'h0, header, data, status, complete);
      if (!complete || status != 16'(CODE_ERROR) || header != {2'(opcode), 6'd0, REG_CONTROL}) begin
        fail($sformatf("opcode %0d came back with header 0x%04h status 0x%04h", opcode, header, status));
      end
    end
    expect_register(REG_CONTROL, shadow[REG_CONTROL]);

    // Frames for other nodes pass unchanged but for the hop count
    $display("%0t ring: hop counts", $time);
    for (int hop = 0; hop < 64; hop += (hop < 4 ? 1 : 7)) begin
      logic [31:0] payload;
      logic [15:0] status_in;
      logic [1:0]  opcode;
      if (hop == 1) begin
        continue;
      end
      payload = $urandom;
      status_in = $urandom;
      opcode = $urandom;
      ring.access(opcode, 6'(hop), REG_COMMAND, payload, status_in, header, data, status, complete);
      if (!complete || header != {opcode, 6'(hop == 0 ? 0 : hop - 1), REG_COMMAND} || data != payload || status != status_in) begin
        fail($sformatf("frame with hop %0d came back as 0x%04h 0x%08h 0x%04h", hop, header, data, status));
      end
    end
    expect_register(REG_CONTROL, shadow[REG_CONTROL]);

    // Cut frames are dropped and never execute
    $display("%0t ring: cut frames", $time);
    ring.wait_idle();
    ring.push_flit(1, 1, {2'd1, 6'd1, REG_DEPTH_LIMIT}, 0);
    ring.push_flit(1, 0, 16'h0001, 1);
    ring.push_flit(0, 0, 16'h0, 2);
    ring.push_flit(1, 0, 16'h0000, 2);
    ring.push_flit(1, 0, 16'h0000, 3);
    ring.push_flit(1, 1, {2'd1, 6'd1, REG_DEPTH_LIMIT}, 0);
    ring.push_flit(1, 1, {2'd1, 6'd1, REG_THRESHOLD}, 0);
    ring.push_flit(1, 0, 16'h0777, 1);
    ring.push_flit(1, 1, {2'd0, 6'd1, REG_ID}, 0);
    ring.push_flit(1, 0, 16'h0, 1);
    ring.push_flit(1, 0, 16'h0, 2);
    ring.push_flit(1, 0, 16'h0, 3);
    ring.push_flit(1, 0, 16'h1234, 3);
    ring.wait_idle();
    expect_register(REG_DEPTH_LIMIT, shadow[REG_DEPTH_LIMIT]);
    expect_register(REG_THRESHOLD, shadow[REG_THRESHOLD]);

    // Ring reset in each flit of a frame, then a full access
    $display("%0t ring: ring reset in each flit of a frame", $time);
    for (int position = 0; position < 6; position++) begin
      logic [31:0] written;
      written = 32'h0000_0100 | position;
      reg_write(REG_TRAIN_SOURCE, 32'h0000_5A5A);
      fork
        begin
          ring.write(REG_TRAIN_SOURCE, written, code, complete);
        end
        begin
          repeat (position) @(ring.ring_edge);
          ring_reset_pulse(4);
        end
      join
      ring.wait_idle();
      repeat (4) @(ring.ring_edge);
      reg_read(REG_TRAIN_SOURCE, value);
      if (value != 0) begin
        fail($sformatf("TRAIN_SOURCE reads 0x%08h after a ring reset at flit %0d", value, position));
      end
      reg_write(REG_TRAIN_SOURCE, written);
      expect_register(REG_TRAIN_SOURCE, written);
      reg_write(REG_TRAIN_SOURCE, 32'h0);
    end
    shadow_defaults();
    wait_transfer();
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);

    // Core in reset
    $display("%0t ring: core in reset", $time);
    fork
      core_reset_pulse(400);
      begin
        wait_cycles(20);
        ring.write(REG_COMMAND, 32'h2, code, complete);
        if (!complete || code != CODE_CORE_RESET) begin
          fail($sformatf("COMMAND write with the core in reset gave status %0d", code));
        end
        ring.read(REG_COUNTER, value, code, complete);
        if (!complete || code != CODE_CORE_RESET) begin
          fail($sformatf("COUNTER read with the core in reset gave status %0d", code));
        end
        reg_read(REG_STATUS, value);
        if (value[0]) begin
          fail("STATUS shows the core configured while it is in reset");
        end
        reg_write(REG_DEPTH_LIMIT, 32'h2);
        shadow[REG_DEPTH_LIMIT] = 32'h2;
      end
    join
    wait_transfer();
    expect_register(REG_DEPTH_LIMIT, 32'h2);

    // Counters after a known load
    $display("%0t ring: counters", $time);
    model.set_config(32'h3, 32'h111, 32'h2, 32'h0, 32'h0);
    model.mode = MODE_EXACT;
    for (int k = 0; k < 20; k++) begin
      send_trigger(34'h0_0040_0000 + 34'(k * 3), 8'h00, 40);
    end
    wait_quiet(100);
    void'(model.check_drained("ring counters"));
    check_counters("ring", 1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Train a short chain and check its tree against register read-back
  // The chain is T to S (count 2), S to A (count 2), A to B (count 1), so the
  // tree tells the depth limit and depth-2 and depth-3 thresholds apart.
  task automatic check_behaviour(input string where);
    logic [31:0] control;
    logic [31:0] thresholds;
    logic [31:0] limit;
    logic [31:0] train_source;
    logic [31:0] lookup_source;
    logic [33:0] t;
    logic [33:0] s;
    logic [33:0] a;
    logic [33:0] b;
    logic [7:0]  train_with;
    logic [7:0]  look_with;

    wait_transfer();
    reg_read(REG_CONTROL, control);
    reg_read(REG_THRESHOLD, thresholds);
    reg_read(REG_DEPTH_LIMIT, limit);
    reg_read(REG_TRAIN_SOURCE, train_source);
    reg_read(REG_LOOKUP_SOURCE, lookup_source);
    model.set_config(control, thresholds, limit, train_source, lookup_source);
    shadow[REG_CONTROL] = control;
    shadow[REG_THRESHOLD] = thresholds;
    shadow[REG_DEPTH_LIMIT] = limit;
    shadow[REG_TRAIN_SOURCE] = train_source;
    shadow[REG_LOOKUP_SOURCE] = lookup_source;

    wait_quiet(40);
    model.mode = MODE_EXACT;
    train_with = train_source[7:0] & train_source[15:8];
    look_with = lookup_source[7:0] & lookup_source[15:8];
    t = fresh_line(34'h3_0000_0000, 20);
    s = fresh_line(34'h3_0000_0000, 20);
    a = fresh_line(34'h3_0000_0000, 20);
    b = fresh_line(34'h3_0000_0000, 20);
    for (int k = 0; k < 2; k++) begin
      send_trigger(t, train_with, 30);
      send_trigger(s, train_with, 30);
      send_trigger(a, train_with, 30);
      if (k == 0) begin
        send_trigger(b, train_with, 30);
      end
      send_trigger(breaker(t), train_with, 30);
    end
    send_trigger(t, look_with, 30);
    send_trigger(breaker(t), look_with, 30);
    wait_quiet(60);
    void'(model.check_drained(where));
    $display("%0t %s: behaviour matches CONTROL 0x%0h THRESHOLD 0x%03h DEPTH_LIMIT %0d", $time, where, control, thresholds, limit);
  endtask

  // Keep triggers coming over a trained graph
  bit          traffic_run;
  logic [33:0] traffic_lines [$];

  task automatic traffic();
    while (traffic_run) begin
      if (trigger_queue.size() < 2) begin
        post_trigger(traffic_lines[$urandom_range(traffic_lines.size() - 1)], SOURCE_LOOKUP, $urandom_range(1));
      end
      @(core_edge);
    end
  endtask

  task automatic build_traffic_graph(input logic [33:0] base);
    edge_t       edges [$];
    logic [33:0] root;
    int          counts [14];
    traffic_lines.delete();
    counts = '{2, 1, 2, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0};
    configure_split(32'h111, 32'h3);

    // Place each root in its own region
    // Consecutive traffic triggers then never form a recordable delta, so a
    // reset that turns training on for every source leaves the table as it is.
    for (int t = 0; t < 8; t++) begin
      make_tree(base + (34'(t) << 25), 0, counts, root, edges);
      train_edges(edges, 0);
      traffic_lines.push_back(root);
    end
    wait_quiet(40);
  endtask

  // A core reset in mid-traffic, then a trigger in its first cycle after
  task automatic core_reset_mid_traffic(input int length);
    logic [31:0] value;
    logic [1:0]  code;
    bit          complete;
    longint      release_cycle;

    build_traffic_graph(34'h3_1000_0000);
    configure_split(32'h135, 32'h2);
    model.mode = MODE_LOOSE;
    model.permissive = 1;
    pf_ready_percent = 80;
    traffic_run = 1;
    fork
      traffic();
      begin
        wait_cycles(300);
        $display("%0t core reset of %0d cycles in mid-traffic", $time, length);
        @(core_edge);
        rst_n <= 0;
        traffic_run = 0;
        post_trigger(traffic_lines[0], SOURCE_LOOKUP, 0);
        repeat (length) @(core_edge);
        rst_n <= 1;
        release_cycle = cycle;
        if (!trig_valid) begin
          fail("no trigger held valid across the core reset");
        end
      end
      begin
        @(negedge rst_n);
        @(posedge rst_n);
        @(ring.ring_edge);
        ring.read(REG_COUNTER, value, code, complete);
        if (!complete || (code != CODE_CORE_RESET && code != CODE_OK)) begin
          fail($sformatf("COUNTER read just after a core reset gave status %0d (complete %0d)", code, complete));
        end
        ring.read(REG_THRESHOLD, value, code, complete);
        if (!complete || code != CODE_OK || value != 32'h135) begin
          fail($sformatf("THRESHOLD read just after a core reset gave status %0d value 0x%08h", code, value));
        end
      end
    join
    model.permissive = 0;
    model.mode = MODE_EXACT;
    pf_ready_percent = 100;
    wait_triggers();
    $display("%0t %0d triggers accepted after the core reset, the first %0d cycles after release", $time, trigger_count, first_trigger_edge - release_cycle);
    if (first_trigger_edge - release_cycle < 256) begin
      fail("trigger accepted before the table clear could finish");
    end
    wait_quiet(60);
    void'(model.check_drained("after core reset"));
    check_counters("after core reset", 1);
    if (counters[0] != 32'(trigger_count) || trigger_count == 0) begin
      fail($sformatf("trigger counter reads %0d after a core reset and %0d triggers", counters[0], trigger_count));
    end
    check_behaviour("core reset in mid-traffic");
  endtask

  // A ring reset in mid-traffic, then a frame in its first cycle after
  task automatic ring_reset_mid_traffic(input int length);
    logic [15:0] header;
    logic [31:0] data;
    logic [15:0] status;
    bit          complete;
    logic [1:0]  code;
    logic [31:0] value;

    build_traffic_graph(34'h3_2000_0000);
    configure_split(32'h222, 32'h2);
    model.mode = MODE_LOOSE;
    model.permissive = 1;
    pf_ready_percent = 80;
    traffic_run = 1;
    fork
      traffic();
      begin
        wait_cycles(200);
        $display("%0t ring reset of %0d cycles in mid-traffic", $time, length);
        fork
          begin
            for (int k = 0; k < 4; k++) begin
              ring.read(REG_THRESHOLD, value, code, complete);
            end
          end
          begin
            repeat (7) @(ring.ring_edge);
            ring_reset_pulse(length);
            ring.push_flit(1, 1, {2'd0, 6'd1, REG_THRESHOLD}, 0);
            ring.push_flit(1, 0, 16'h0, 1);
            ring.push_flit(1, 0, 16'h0, 2);
            ring.push_flit(1, 0, 16'h0, 3);
            repeat (8) @(ring.ring_edge);
          end
        join
        wait_cycles(300);
        traffic_run = 0;
      end
    join
    model.permissive = 0;
    shadow_defaults();
    wait_transfer();
    ring.read(REG_THRESHOLD, value, code, complete);
    if (!complete || code != CODE_OK || value != 32'h111) begin
      fail($sformatf("THRESHOLD after a ring reset: status %0d value 0x%08h", code, value));
    end
    wait_quiet(600);
    model.mode = MODE_EXACT;
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    foreach (traffic_lines[i]) begin
      send_trigger(traffic_lines[i], SOURCE_LOOKUP, 30);
    end
    wait_quiet(60);
    void'(model.check_drained("defaults after ring reset"));
    check_behaviour("ring reset in mid-traffic");
  endtask

  // A reset at each offset of a configuration transfer
  // The offset counts from the edge that drives the write's second data flit,
  // in cycles of the reset's own clock.
  task automatic reset_in_transfer(input bit core, input bit ring_side, input int offsets, input int step);
    logic [1:0] code;
    bit         complete;
    for (int offset = 0; offset < offsets; offset += step) begin
      logic [31:0] limit;
      limit = offset % 2 ? 32'h1 : 32'h2;
      fork
        ring.write(REG_DEPTH_LIMIT, limit, code, complete);
        begin
          @(ring.data_high_driven);
          if (core) begin
            repeat (offset) @(core_edge);
            fork
              core_reset_pulse(4);
              if (ring_side) begin
                ring_reset_pulse(4);
              end
            join
          end else begin
            repeat (offset) @(ring.ring_edge);
            ring_reset_pulse(4);
          end
        end
      join
      ring.wait_idle();
      repeat (4) @(ring.ring_edge);
      check_behaviour($sformatf("reset at offset %0d of a transfer", offset));
      configure(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    end
  endtask

  task automatic run_reset_core();
    start_up(1);
    core_reset_mid_traffic(4);
    core_reset_mid_traffic(37);
    $display("%0t reset_core: core reset in each cycle of a transfer", $time);
    reset_in_transfer(1, 0, 72, 1);
  endtask

  task automatic run_reset_ring();
    start_up(1);
    ring_reset_mid_traffic(4);
    ring_reset_mid_traffic(11);
    $display("%0t reset_ring: ring reset in each cycle of a transfer", $time);
    reset_in_transfer(0, 1, 16, 1);
  endtask

  task automatic run_reset_both();
    logic [31:0] value;
    logic [1:0]  code;
    bit          complete;

    start_up(1);
    build_traffic_graph(34'h3_3000_0000);
    configure_split(32'h222, 32'h1);

    // Both resets at minimum length in mid-traffic
    $display("%0t reset_both: both resets in mid-traffic", $time);
    model.mode = MODE_LOOSE;
    model.permissive = 1;
    pf_ready_percent = 70;
    traffic_run = 1;
    fork
      traffic();
      begin
        wait_cycles(250);
        traffic_run = 0;
        post_trigger(traffic_lines[1], SOURCE_LOOKUP, 0);
        fork
          core_reset_pulse(4);
          ring_reset_pulse(4);
        join
        ring.read(REG_THRESHOLD, value, code, complete);
        if (complete && (code != CODE_OK || value != 32'h111)) begin
          fail($sformatf("THRESHOLD read just after both resets gave status %0d value 0x%08h", code, value));
        end
      end
    join
    model.permissive = 0;
    shadow_defaults();
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    model.mode = MODE_EXACT;
    pf_ready_percent = 100;
    wait_triggers();
    wait_quiet(60);
    void'(model.check_drained("after both resets"));
    check_behaviour("both resets in mid-traffic");

    // Both resets in each cycle of a transfer
    $display("%0t reset_both: both resets in each cycle of a transfer", $time);
    reset_in_transfer(1, 1, 72, 1);
    write_during_held_transfer();
  endtask

  // A write behind a transfer the core has not yet taken
  // The core is held in reset while the ring requests a transfer, and a
  // THRESHOLD write lands behind that request. The ring is then reset before
  // the write's own transfer can start, so the core must run on the values
  // of the held transfer (the reset values) until the ring's push.
  task automatic write_during_held_transfer();
    logic [31:0] value;
    logic [1:0]  code;
    bit          complete;
    logic [33:0] t;
    logic [33:0] s;
    logic [33:0] a;
    logic [33:0] b;

    $display("%0t reset_both: THRESHOLD write behind a held transfer, then a ring reset", $time);
    configure(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    wait_quiet(40);

    // Hold the core in reset until the ring requests a transfer
    @(core_edge);
    rst_n <= 0;
    repeat (12) @(ring.ring_edge);
    ring.write(REG_THRESHOLD, 32'h777, code, complete);
    if (!complete || code != CODE_OK) begin
      fail($sformatf("THRESHOLD write with the core in reset gave status %0d", code));
    end
    ring.read(REG_STATUS, value, code, complete);
    if (!complete || code != CODE_OK || value[1:0] != 2'b10) begin
      fail($sformatf("STATUS with the core in reset reads 0x%08h (status %0d), expected a busy transfer", value, code));
    end
    ring.wait_idle();

    // Reset the ring and release the core in the same ring cycle
    // The core takes the waiting transfer within a few core cycles, long
    // before the ring reset drops the request at its fourth edge.
    @(ring.ring_edge);
    ring_rst_n <= 0;
    @(core_edge);
    rst_n <= 1;
    model.set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
    model.mode = MODE_EXACT;

    // Train and probe a chain of count 1 while the ring stays in reset
    t = fresh_line(34'h3_4000_0000, 20);
    s = fresh_line(34'h3_4000_0000, 20);
    a = fresh_line(34'h3_4000_0000, 20);
    b = fresh_line(34'h3_4000_0000, 20);
    send_trigger(t, 8'h00, 0);
    send_trigger(s, 8'h00, 30);
    send_trigger(a, 8'h00, 30);
    send_trigger(b, 8'h00, 30);
    send_trigger(breaker(b), 8'h00, 30);
    send_trigger(t, 8'h00, 30);
    wait_quiet(60);
    if (ring_rst_n !== 1'b0) begin
      fail("ring reset ended before the chain was probed");
    end
    void'(model.check_drained("write behind a held transfer"));

    // Release the ring and take its push of the reset values
    @(ring.ring_edge);
    ring_rst_n <= 1;
    repeat (4) @(ring.ring_edge);
    shadow_defaults();
    wait_transfer();
    expect_register(REG_THRESHOLD, 32'h111);
    $display("%0t reset_both: ring push after the held transfer done", $time);
  endtask

  // ---------------------------------------------------------------------------
  // Table clear against traffic

  localparam int CLEAR_ROWS = 256;
  localparam int OFFSET_SPAN = 4;

  // Wait for a clear to come and go
  task automatic wait_clear_done(input string where);
    int waited;
    waited = 0;
    while (clear_starts.size() == 0) begin
      @(core_edge);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: trig_ready never stayed low for a table clear", where));
        end_run();
      end
    end
  endtask

  // Clear delay by clock phase
  // A clear command crosses into clk once, so the edges from the ring edge
  // that drives its flit 2 to the fall of trig_ready take one of two values,
  // chosen by where that ring edge falls in the core period. Offers are
  // timed from the delay seen at the nearest phase on an idle block.
  real         phase_seen [$];
  int          delay_seen [$];

  // Time the ring edge that drives flit 2
  // Gives the bench cycle of the next core edge and the time to it, and
  // returns after that core edge.
  task automatic time_command(output longint driven, output real phase);
    realtime ring_time;
    @(ring.data_high_driven);
    ring_time = $realtime;
    driven = cycle;
    @(core_edge);
    phase = $realtime - ring_time;
  endtask

  // Take the delay seen at the nearest phase
  function automatic int predicted_delay(input real phase);
    real distance;
    real best_distance;
    int  best;
    best = 0;
    best_distance = period_ns;
    foreach (phase_seen[i]) begin
      distance = phase > phase_seen[i] ? phase - phase_seen[i] : phase_seen[i] - phase;
      distance = distance > period_ns / 2.0 ? period_ns - distance : distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = delay_seen[i];
      end
    end
    return best;
  endfunction

  // Record the clear delay on an idle block
  task automatic calibrate_clear_delay(input int samples);
    longint driven;
    real    phase;
    int     shortest;
    int     longest;

    // Let the clear after the core reset finish
    wait_clears_over(20);

    // Time one idle clear at a time
    for (int k = 0; k < samples; k++) begin
      clear_starts.delete();
      clear_lengths.delete();
      fork
        reg_write(REG_COMMAND, 32'h1);
        time_command(driven, phase);
      join
      wait_clear_done("idle clear");
      phase_seen.push_back(phase);
      delay_seen.push_back(int'(clear_starts[0] - driven));
      judge_clears($sformatf("idle clear %0d", k), 1, 1);

      // Shift the phase of the next command
      wait_clears_over(8 + 5 * k);
    end
    shortest = delay_seen[0];
    longest = delay_seen[0];
    foreach (delay_seen[i]) begin
      shortest = delay_seen[i] < shortest ? delay_seen[i] : shortest;
      longest = delay_seen[i] > longest ? delay_seen[i] : longest;
    end
    $display("%0t %0d idle clears: trig_ready falls %0d to %0d edges after the second data flit", $time, samples,
             shortest, longest);
    if (longest - shortest > 1) begin
      fail($sformatf("clear delay spread over %0d to %0d edges, one crossing gives two values", shortest, longest));
    end
  endtask

  // Send a clear command and offer one trigger
  // Offset 0 is the last edge that samples trig_ready high before the
  // clear. Both edges are given as bench cycles.
  task automatic clear_with_offer(input logic [33:0] line, input logic [7:0] source, input int target,
                                  output longint offer_edge, output longint accept_edge);
    clear_starts.delete();
    clear_lengths.delete();
    fork
      reg_write(REG_COMMAND, 32'h1);
      begin
        longint driven;
        real    phase;
        int     waited;
        // Offer at the predicted edge
        time_command(driven, phase);
        while (cycle < driven + predicted_delay(phase) - 1 + target) begin
          @(core_edge);
        end
        trig_addr <= line;
        trig_src <= source;
        trig_valid <= 1;
        offer_edge = cycle;

        // Hold it until the handshake
        waited = 0;
        do begin
          @(core_edge);
          waited++;
          if (waited > 4000) begin
            fail($sformatf("trigger 0x%09h offered against a clear was never taken", line));
            end_run();
          end
        end while (!(trigger_accepted && rst_n));
        accept_edge = cycle - 1;
        trig_valid <= 0;
      end
    join
  endtask

  // Judge the offer against the clear it met
  // A trigger offered after the fall of trig_ready must wait out the 256
  // rows of the clear.
  function automatic int judge_offer(input string where, input longint offer_edge, input longint accept_edge);
    longint fall;
    int offset;
    if (clear_starts.size() != 1) begin
      fail($sformatf("%s: %0d long low runs of trig_ready, expected one clear", where, clear_starts.size()));
      return 2 * OFFSET_SPAN;
    end
    fall = clear_starts[0];
    offset = int'(offer_edge - (fall - 1));
    if (clear_lengths[0] < CLEAR_ROWS) begin
      fail($sformatf("%s: trig_ready low for only %0d edges, a clear takes %0d", where, clear_lengths[0], CLEAR_ROWS));
    end
    if (offset <= 0 && accept_edge != offer_edge) begin
      fail($sformatf("%s: trigger offered at offset %0d taken %0d edges late", where, offset, accept_edge - offer_edge));
    end
    if (offset > 0 && accept_edge < fall + CLEAR_ROWS) begin
      fail($sformatf("%s: trigger offered at offset %0d taken %0d edges after trig_ready fell for the clear",
                     where, offset, accept_edge - fall));
    end
    $display("%0t %s: offer at offset %0d, taken %0d edges from the fall of trig_ready, low for %0d edges",
             $time, where, offset, accept_edge - fall, clear_lengths[0]);
    return offset;
  endfunction

  // Place line x of the chain
  // Lines 16 apart from base take each bank and row of the table once.
  function automatic logic [33:0] chain_line(input logic [33:0] base, input int x);
    return base + 34'(x) * 34'd16;
  endfunction

  // Train every entry along the chain
  task automatic train_whole_table(input logic [33:0] base);
    configure(32'h1, 32'h111, 32'h3, 32'h0, 32'h0);
    for (int x = 0; x < 4096; x++) begin
      while (trigger_queue.size() >= 4) begin
        @(core_edge);
      end
      post_trigger(chain_line(base, x), 8'h00, 0);
    end
    post_trigger(breaker(base), 8'h00, 0);
    wait_triggers();
  endtask

  // Look up every line of the chain
  task automatic probe_whole_table(input logic [33:0] base, input string where);
    for (int x = 0; x < 4096; x++) begin
      while (trigger_queue.size() >= 4) begin
        @(core_edge);
      end
      post_trigger(chain_line(base, x), 8'h00, 0);
    end
    wait_triggers();
    settle(where);
  endtask

  // Check the counters of one attempt
  // After a miss the model takes the counters read as its totals, so that
  // one miscount is not reported again by every later attempt.
  task automatic check_attempt_counters(input string where);
    int errors_before;
    errors_before = errors;
    check_counters(where, 1);
    if (errors != errors_before) begin
      model.count_triggers = counters[0];
      model.count_train_writes = counters[1];
      model.count_lookups = counters[2];
      model.count_prefetches = counters[3];
      model.count_candidates = longint'(counters[3]) + counters[4] + counters[5];
      model.count_rejected = counters[6];
      model.count_tag_misses = counters[7];
      model.misses_more = 0;
      model.misses_fewer = 0;
    end
  endtask

  // Clear against a depth-3 lookup on a full table
  task automatic race_full_table(input int attempt, input int target, output longint offer_edge,
                                 output longint accept_edge);
    logic [33:0] base;
    logic [33:0] t;
    string where;
    where = $sformatf("full table, attempt %0d", attempt);
    base = 34'h0_4000_0000;

    // Train the table, then look up only
    train_whole_table(base);
    configure(32'h2, 32'h111, 32'h3, 32'h0, 32'h0);
    wait_quiet(40);

    // Clear against one trained line
    t = chain_line(base, 300 + 517 * attempt);
    clear_with_offer(t, 8'h00, target, offer_edge, accept_edge);
    wait_clear_done(where);
    settle(where);

    // Look up every line after the clear
    $display("%0t clear_race: %s, looking up all 4096 lines", $time, where);
    probe_whole_table(base, {where, ", after the clear"});
    check_attempt_counters(where);
  endtask

  // Clear against a training trigger with depth-1 lookups
  // T has learned V and lies too far from the stream to record a delta. U
  // follows the clear near T and must train nothing, because the clear
  // discards T as the previous trigger.
  task automatic race_training(input int attempt, input int target, output longint offer_edge,
                               output longint accept_edge);
    logic [33:0] t;
    logic [33:0] v;
    logic [33:0] u;
    logic [33:0] stream [4];
    string where;
    where = $sformatf("training, attempt %0d", attempt);
    configure(32'h3, 32'h111, 32'h1, 32'h0, 32'h0);
    t = fresh_line(34'h1_3000_0000, 18);
    v = fresh_line(34'h1_3000_0000, 18);
    u = fresh_line(34'h1_3000_0000, 18);
    foreach (stream[k]) begin
      stream[k] = fresh_line(34'h1_2000_0000, 18);
    end

    // Train T to V, then a short stream far from T
    train_pair(t, v, 0);
    foreach (stream[k]) begin
      post_trigger(stream[k], 8'h00, 0);
    end
    wait_triggers();
    wait_quiet(30);

    // Clear against T, then train from U
    clear_with_offer(t, 8'h00, target, offer_edge, accept_edge);
    wait_clear_done(where);
    send_trigger(u, 8'h00, 0);
    send_trigger(breaker(u), 8'h00, 0);
    settle(where);

    // Read back every line without training
    configure(32'h2, 32'h111, 32'h1, 32'h0, 32'h0);
    post_trigger(t, 8'h00, 2);
    post_trigger(v, 8'h00, 2);
    post_trigger(u, 8'h00, 2);
    foreach (stream[k]) begin
      post_trigger(stream[k], 8'h00, 2);
    end
    wait_triggers();
    settle({where, ", after the clear"});
    check_attempt_counters(where);
  endtask

  // Sweep the offer over the edges around the stop of admission
  // Near the phase at which the delay changes, an offer can land one edge
  // off its target; it then counts for the offset it reached.
  task automatic clear_race_sweep(input bit training);
    bit     covered [2 * OFFSET_SPAN + 1];
    int     target;
    int     offset;
    int     missing;
    longint offer_edge;
    longint accept_edge;
    string  where;

    foreach (covered[i]) begin
      covered[i] = 0;
    end
    for (int attempt = 0; attempt < 4 * OFFSET_SPAN; attempt++) begin

      // Aim at the lowest offset not reached
      target = OFFSET_SPAN + 1;
      for (int i = 2 * OFFSET_SPAN; i >= 0; i--) begin
        if (!covered[i]) begin
          target = i - OFFSET_SPAN;
        end
      end
      if (target > OFFSET_SPAN) begin
        break;
      end

      // Run one attempt and mark its offset
      where = $sformatf("%s, attempt %0d", training ? "training" : "full table", attempt);
      if (training) begin
        race_training(attempt, target, offer_edge, accept_edge);
      end else begin
        race_full_table(attempt, target, offer_edge, accept_edge);
      end
      offset = judge_offer(where, offer_edge, accept_edge);
      if (offset >= -OFFSET_SPAN && offset <= OFFSET_SPAN) begin
        covered[offset + OFFSET_SPAN] = 1;
      end
    end

    // Insist on the whole window
    missing = 0;
    foreach (covered[i]) begin
      if (!covered[i]) begin
        missing++;
        fail($sformatf("clear_race: no offer landed at offset %0d of the clear", i - OFFSET_SPAN));
      end
    end
    $display("%0t clear_race: %0d of %0d offsets covered", $time, 2 * OFFSET_SPAN + 1 - missing, 2 * OFFSET_SPAN + 1);
  endtask

  task automatic run_clear_race();
    start_up(0);
    used_index.delete();
    model.mode = MODE_EXACT;
    follow_clears = 1;

    // Calibrate on an idle block
    calibrate_clear_delay(12);

    // Full table, lookups to depth 3, training off
    $display("%0t clear_race: full table, depth-3 lookups, offers at offsets %0d to %0d", $time, -OFFSET_SPAN, OFFSET_SPAN);
    clear_race_sweep(0);

    // Training and depth-1 lookups on
    $display("%0t clear_race: training and depth-1 lookups, offers at offsets %0d to %0d", $time, -OFFSET_SPAN, OFFSET_SPAN);
    clear_race_sweep(1);
    follow_clears = 0;
    configure(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Clear commands that meet a running clear

  localparam int CLEAR_SLACK = 8;
  localparam int LANDING_SLACK = 2;

  // Wait for trig_ready to stay high
  task automatic wait_clears_over(input int edges);
    int high;
    int waited;
    high = 0;
    waited = 0;
    while (high < edges) begin
      @(core_edge);
      high = ready_seen ? high + 1 : 0;
      waited++;
      if (waited > 10000) begin
        fail("trig_ready never rose again after the clear commands");
        end_run();
      end
    end
  endtask

  // Judge the clears that a set of commands gave
  // One clear is its 256 rows and a few cycles of the crossing.
  function automatic void judge_clears(input string where, input int least, input int most);
    string lengths;
    lengths = "";
    foreach (clear_lengths[i]) begin
      lengths = {lengths, $sformatf(" %0d", clear_lengths[i])};
      if (clear_lengths[i] > CLEAR_ROWS + CLEAR_SLACK) begin
        fail($sformatf("%s: trig_ready low for %0d edges, one clear takes at most %0d", where, clear_lengths[i],
                       CLEAR_ROWS + CLEAR_SLACK));
      end
    end
    if (clear_lengths.size() < least || clear_lengths.size() > most) begin
      fail($sformatf("%s: %0d clears (low for%s edges), expected %0d to %0d", where, clear_lengths.size(), lengths,
                     least, most));
    end
    $display("%0t %s: %0d clear(s), trig_ready low for%s edges", $time, where, clear_lengths.size(), lengths);
  endfunction

  // Send a second clear command into a running clear
  // Where the second command alone would make trig_ready fall decides the
  // outcome: inside the first clear it merges, and past its end it gives a
  // clear of its own.
  task automatic clear_after_clear(input string where, input int into);
    longint second_driven;
    real    phase;
    longint landing;
    clear_starts.delete();
    clear_lengths.delete();
    fork
      reg_write(REG_COMMAND, 32'h1);
      begin
        // Count the edges from the fall of trig_ready
        @(ring.data_high_driven);
        while (low_length == 0) begin
          @(core_edge);
        end
        repeat (into) @(core_edge);
        fork
          reg_write(REG_COMMAND, 32'h1);
          time_command(second_driven, phase);
        join
      end
    join
    wait_clears_over(400);
    if (clear_starts.size() == 0) begin
      fail($sformatf("%s: no clear seen", where));
      return;
    end

    // Place the second command against the first clear
    landing = second_driven + predicted_delay(phase) - clear_starts[0];
    where = $sformatf("%s (alone it would fall at edge %0d of the first clear)", where, landing);
    if (landing < clear_lengths[0] - LANDING_SLACK) begin
      judge_clears(where, 1, 1);
    end else if (landing > clear_lengths[0] + LANDING_SLACK) begin
      judge_clears(where, 2, 2);
    end else begin
      judge_clears(where, 1, 2);
    end
  endtask

  task automatic run_clear_merge();
    start_up(0);
    model.mode = MODE_EXACT;
    follow_clears = 1;

    // Calibrate on an idle block
    calibrate_clear_delay(8);

    // Three commands back to back
    $display("%0t clear_merge: three clear commands back to back", $time);
    clear_starts.delete();
    clear_lengths.delete();
    ring.wait_idle();
    for (int k = 0; k < 3; k++) begin
      ring.push_flit(1, 1, {2'd1, 6'd1, REG_COMMAND}, 0);
      ring.push_flit(1, 0, 16'h0001, 1);
      ring.push_flit(1, 0, 16'h0000, 2);
      ring.push_flit(1, 0, 16'h0000, 3);
    end
    ring.wait_idle();
    wait_clears_over(400);
    judge_clears("three commands back to back", 1, 1);

    // A second command 30 edges into the clear
    $display("%0t clear_merge: second command 30 edges into a running clear", $time);
    clear_after_clear("second command 30 edges in", 30);

    // Sweep the second command over the whole clear, finely around its end
    $display("%0t clear_merge: second command swept over the running clear", $time);
    for (int into = 0; into <= CLEAR_ROWS + 40; into += (into >= 180 && into < 220 ? 1 : 9)) begin
      clear_after_clear($sformatf("second command %0d edges in", into), into);
    end
    follow_clears = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Counter snapshot across a core reset

  // Reset the core just after a snapshot command
  // rst_n falls at the first core edge after the ring edge that samples flit
  // 2, plus offset ring cycles. No trigger follows the release, so every
  // counter must read 0. STATUS bit 3 may end as 0 (Register map, *Reading
  // the counters*), and copied tells whether it ended as 1.
  task automatic snapshot_across_reset(input int offset, input int length, input int load, output bit copied);
    logic [31:0] earlier [8];
    logic [31:0] status;
    logic [1:0]  code;
    bit          complete;
    bit          done;
    bit          wrong;
    string       where;
    string       values;

    where = $sformatf("snapshot with rst_n low %0d ring cycles after flit 2 for %0d cycles", offset, length);

    // Count a known load and take a snapshot of it
    for (int k = 0; k < load; k++) begin
      send_trigger(34'h0_0050_0000 + 34'(offset << 16) + 34'(k * 5), 8'h00, 2);
    end
    wait_quiet(40);
    check_counters(where, 1);
    earlier = counters;

    // Reset the core behind the command
    fork
      begin
        ring.write(REG_COMMAND, 32'h2, code, complete);
        if (!complete || code != CODE_OK) begin
          fail($sformatf("%s: COMMAND write gave status %0d (complete %0d)", where, code, complete));
        end
      end
      begin
        @(ring.data_high_driven);
        repeat (offset + 1) @(ring.ring_edge);
        core_reset_pulse(length);
      end
    join

    // Wait for the core and the snapshot
    done = 0;
    copied = 0;
    for (int poll = 0; poll < 400 && !done; poll++) begin
      reg_read(REG_STATUS, status);
      done = status[0] && !status[1] && !status[2];
    end
    if (!done) begin
      fail($sformatf("%s: snapshot or transfer never ended (STATUS 0x%08h)", where, status));
      return;
    end

    // Read every counter
    copied = status[3];
    wrong = 0;
    values = "";
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_COUNTER + 8'(i), counters[i]);
      values = {values, $sformatf(" %0d", counters[i])};
      wrong = wrong || counters[i] != 0;
    end
    if (wrong) begin
      fail($sformatf("%s: STATUS 0x%08h and counters%s, expected every counter 0 (the snapshot before read %0d %0d %0d %0d)",
                     where, status, values, earlier[0], earlier[1], earlier[2], earlier[3]));
    end else begin
      $display("%0t %s: STATUS 0x%08h, counters%s", $time, where, status, values);
    end
  endtask

  // Sweep the reset offset and length
  // Some snapshot must end valid, so that a copy taken after a release is
  // read and not only the zeros of an invalid bank. At the latest offset
  // the core copies before the reset acts, and the reset leaves the bank
  // invalid.
  task automatic run_snapshot_reset();
    int lengths [5];
    int copies;
    int total;
    bit copied;
    start_up(0);
    model.mode = MODE_EXACT;
    lengths = '{4, 9, 40, 300, 2000};
    total = 0;
    for (int offset = 0; offset < 4; offset++) begin
      copies = 0;
      foreach (lengths[i]) begin
        $display("%0t snapshot_reset: rst_n low %0d ring cycles after flit 2, for %0d cycles", $time, offset, lengths[i]);
        snapshot_across_reset(offset, lengths[i], 3 + i + offset, copied);
        copies += copied;
      end
      $display("%0t snapshot_reset: offset %0d, %0d of %0d snapshots ended with STATUS bit 3 set", $time, offset,
               copies, $size(lengths));
      total += copies;
    end
    if (total == 0) begin
      fail("snapshot_reset: no snapshot ended valid, so no copy taken after a release was read");
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring_out_first without a flit
  // The ring driver checks the pin at every ring edge of every run; this run
  // adds the traffic outside well-formed frames.

  task automatic run_ring_first();
    logic [31:0] value;
    longint      checked;
    longint      missed;

    start_up(0);
    checked = ring.idle_edges_checked;
    missed = ring.first_without_valid;

    // Reset the ring at each flit of back-to-back frames
    $display("%0t ring_first: ring reset with frames in flight", $time);
    for (int position = 0; position < 9; position++) begin
      ring.wait_idle();
      for (int k = 0; k < 3; k++) begin
        ring.push_flit(1, 1, {2'd0, 6'(k == 1 ? 3 : 1), REG_ID}, 0);
        ring.push_flit(1, 0, 16'h0, 1);
        ring.push_flit(1, 0, 16'h0, 2);
        ring.push_flit(1, 0, 16'h0, 3);
      end
      repeat (position) @(ring.ring_edge);
      ring_reset_pulse(4);
      ring.wait_idle();
      repeat (6) @(ring.ring_edge);
    end

    // Send headers in the three edges that drop flits after a release
    // The flits are queued at the edge before the release, so the node
    // samples them at edges 1 to 4 after it.
    $display("%0t ring_first: headers at the edges after a ring reset", $time);
    for (int round = 0; round < 3; round++) begin
      ring.wait_idle();
      @(ring.ring_edge);
      ring_rst_n <= 0;
      repeat (3) @(ring.ring_edge);
      ring.push_flit(1, 1, {2'd0, 6'd1, REG_ID}, 0);
      ring.push_flit(1, 1, {2'd0, 6'd2, REG_ID}, 0);
      ring.push_flit(1, 1, {2'd1, 6'd1, REG_THRESHOLD}, 0);
      ring.push_flit(1, 1, {2'd0, 6'd1, REG_ID}, 0);
      ring.push_flit(1, 0, 16'h0, 1);
      ring.push_flit(1, 0, 16'h0, 2);
      ring.push_flit(1, 0, 16'h0, 3);
      @(ring.ring_edge);
      ring_rst_n <= 1;
      ring.wait_idle();
      repeat (6) @(ring.ring_edge);
    end

    // Drive ring_in_first high with ring_in_valid low
    $display("%0t ring_first: ring_in_first high between frames", $time);
    ring.wait_idle();
    for (int k = 0; k < 4; k++) begin
      ring.push_flit(0, 1, 16'hA5A5, 0);
      ring.push_flit(0, 0, 16'h0, 0);
      ring.push_flit(1, 1, {2'd0, 6'd2, REG_ID}, 0);
      ring.push_flit(1, 0, 16'h0, 1);
      ring.push_flit(1, 0, 16'h0, 2);
      ring.push_flit(1, 0, 16'h0, 3);
      ring.push_flit(0, 1, 16'h0, 0);
      ring.push_flit(0, 1, 16'h0, 0);
    end
    ring.wait_idle();
    repeat (4) @(ring.ring_edge);

    // Take the ring's push of its reset values and read back
    shadow_defaults();
    wait_transfer();
    expect_register(REG_ID, 32'h4D50_4601);
    expect_register(REG_THRESHOLD, 32'h111);

    // Report the edges checked
    checked = ring.idle_edges_checked - checked;
    missed = ring.first_without_valid - missed;
    if (checked == 0) begin
      fail("ring_first: no ring edge with ring_out_valid low was checked");
    end
    $display("%0t ring_first: %0d edges with ring_out_valid low, ring_out_first high at %0d of them", $time, checked, missed);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    bit random_start;
    errors = 0;
    cycle = 0;
    core_armed = 0;
    core_reset_edges = 0;
    trigger_accepted = 0;
    prefetch_taken = 0;
    last_trigger_edge = 0;
    quiet_cycles = 0;
    trigger_count = 0;
    prefetch_count = 0;
    held_valid = 0;
    held_data = 0;
    pf_ready_percent = 100;
    enforce_config = 0;
    enforce_threshold = 0;
    enforce_limit = 0;
    record_prefetches = 0;
    traffic_run = 0;
    ready_seen = 0;
    follow_clears = 0;
    low_start = 0;
    low_length = 0;
    shadow_defaults();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_runs(test_name);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case_dir=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // Power up with both resets asserted, or from a random state
    random_start = run_list[0].substr(0, 4) == "reset";
    rst_n = random_start;
    ring_rst_n = random_start;
    trig_valid = 0;
    trig_addr = 0;
    trig_src = 0;
    pf_ready = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    $display("%0t test %s, seed %0d, clk period %0.3f ns", $time, test_name, seed, period_ns);

    started = 1;
  end

  // Start the selected runs
  // +test names one run, or several separated by commas that follow one
  // another in one simulation, each from its own start-up. Sign-off allows
  // twelve runs, so the later tests share one. Each run sits in its own
  // process, so that the simulator builds several moderate routines instead
  // of one very large one. Keep each body under its if: the sign-off build
  // splits a long process between its top-level statements, and a split
  // between a fork and its join does not compile.

  // Split the names at commas
  function automatic void split_runs(input string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        run_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Find a name in the list
  function automatic bit chosen(input string name);
    foreach (run_list[r]) begin
      if (run_list[r] == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Wait for a run's turn
  task automatic wait_turn(input string name);
    wait (current_run == name);
  endtask

  // Close a run once its output is quiet
  task automatic conclude();
    wait_quiet(20);
    void'(model.check_drained($sformatf("end of run %s", current_run)));
    run_done = 1;
  endtask

  initial begin
    wait (started);
    if (chosen("workload")) begin
      wait_turn("workload");
      run_workload();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("latency")) begin
      wait_turn("latency");
      run_latency();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("cases")) begin
      wait_turn("cases");
      run_cases();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("training")) begin
      wait_turn("training");
      run_training();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("merger")) begin
      wait_turn("merger");
      run_merger();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("config")) begin
      wait_turn("config");
      run_config();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("backpressure")) begin
      wait_turn("backpressure");
      run_backpressure();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("ring")) begin
      wait_turn("ring");
      run_ring();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("reset_core")) begin
      wait_turn("reset_core");
      run_reset_core();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("reset_ring")) begin
      wait_turn("reset_ring");
      run_reset_ring();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("reset_both")) begin
      wait_turn("reset_both");
      run_reset_both();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("clear_race")) begin
      wait_turn("clear_race");
      run_clear_race();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("clear_merge")) begin
      wait_turn("clear_merge");
      run_clear_merge();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("snapshot_reset")) begin
      wait_turn("snapshot_reset");
      run_snapshot_reset();
      conclude();
    end
  end

  initial begin
    wait (started);
    if (chosen("ring_first")) begin
      wait_turn("ring_first");
      run_ring_first();
      conclude();
    end
  end

  initial begin
    string runs [15];
    bit known;
    bit seen [string];
    wait (started);
    runs = '{"workload", "latency", "cases", "training", "merger", "config", "backpressure", "ring",
             "reset_core", "reset_ring", "reset_both", "clear_race", "clear_merge", "snapshot_reset",
             "ring_first"};

    // Check every name
    foreach (run_list[r]) begin
      known = 0;
      foreach (runs[i]) begin
        known = known || run_list[r] == runs[i];
      end
      if (!known || seen.exists(run_list[r])) begin
        fail($sformatf("unknown or repeated test '%s' in %s", run_list[r], test_name));
        end_run();
      end
      seen[run_list[r]] = 1;
    end

    // Run each in turn
    foreach (run_list[r]) begin
      run_done = 0;
      current_run = run_list[r];
      if (run_list.size() > 1) begin
        $display("%0t run %0d of %0d: %s", $time, r + 1, run_list.size(), current_run);
      end
      wait (run_done);
    end
    end_run();
  end

  // Arm the ring monitor once a ring reset has acted
  int ring_reset_edges = 0;

  always @(ring.ring_edge) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
    end else begin
      if (ring_reset_edges >= 4) begin
        ring.armed = 1;
      end
      ring_reset_edges = 0;
    end
  end

endmodule
