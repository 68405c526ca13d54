// Interface document testbench
`timescale 1ns/1ps

module mpf_iface_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_TRAIN_SOURCE = 8'h04;
  localparam logic [7:0] REG_COMMAND = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_COUNTER = 8'h10;

  localparam logic [1:0] CODE_OK = 2'd1;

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

  string       test_name;
  real         period_ns;
  int          errors;
  longint      ring_cycle;
  longint      core_cycle;

  // Clocks
  // The ring clock starts at an odd phase so that its edges rarely meet the
  // core's.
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

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge clk);
      core_cycle++;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR %s: %s", $time, test_name, message);
  endfunction

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 1000000;
    end
    #(limit_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns", limit_ns));
    finish_case();
  end

  // Print the verdict
  task automatic finish_case();
    int total;
    total = errors + ring.errors;
    if (total == 0) begin
      $display("CASE %s PASS", test_name);
      $display("BENCH PASS");
    end else begin
      $display("CASE %s FAIL (%0d errors, %0d from the ring driver)", test_name, total, ring.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Resets and start-up

  // Arm the ring driver once a ring reset has acted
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

  task automatic core_reset_pulse(input int edges);
    @(posedge clk);
    rst_n <= 0;
    repeat (edges) @(posedge clk);
    rst_n <= 1;
  endtask

  task automatic ring_reset_pulse(input int edges);
    @(ring.ring_edge);
    ring_rst_n <= 0;
    repeat (edges) @(ring.ring_edge);
    ring_rst_n <= 1;
  endtask

  // Read a register and insist on status 1
  task automatic read_ok(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] code;
    bit complete;
    ring.read(address, value, code, complete);
    if (!complete || code != CODE_OK) begin
      fail($sformatf("read of register 0x%02h gave status %0d (complete %0d)", address, code, complete));
    end
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] code;
    bit complete;
    ring.write(address, value, code, complete);
    if (!complete || code != CODE_OK) begin
      fail($sformatf("write of register 0x%02h gave status %0d (complete %0d)", address, code, complete));
    end
  endtask

  // Poll STATUS until the bits under mask read the expected value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what,
                             output logic [31:0] status);
    for (int poll = 0; poll < 200; poll++) begin
      read_ok(REG_STATUS, status);
      if ((status & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS never reached 0x%08h under mask 0x%08h, last 0x%08h", what, expected, mask, status));
  endtask

  // Bring both domains out of reset and wait for the first transfer
  task automatic start_up();
    logic [31:0] status;
    fork
      core_reset_pulse(8);
      ring_reset_pulse(8);
    join
    repeat (4) @(ring.ring_edge);
    wait_status(32'h3, 32'h1, "start-up", status);
    $display("%0t %s: both domains out of reset and configured", $time, test_name);
  endtask

  // Offer one trigger and wait for its handshake
  task automatic send_trigger(input logic [33:0] line);
    int waited;
    trig_addr <= line;
    trig_src <= 8'h00;
    trig_valid <= 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("trigger 0x%09h not accepted within 5000 cycles", line));
        finish_case();
      end
    end while (!(trig_valid && trig_ready && rst_n));
    trig_valid <= 0;
  endtask

  // Hold the unused inputs
  initial begin
    scan_en = 0;
    scan_in = 0;
    pf_ready = 1;
    trig_valid = 0;
    trig_addr = 0;
    trig_src = 0;
  end

  // ---------------------------------------------------------------------------
  // ring_out_first against ring_out_valid
  // The ports table of the interface document requires ring_out_first low
  // whenever ring_out_valid is low. The monitor samples both at every rising
  // ring_clk edge, as the next node does, and keeps the first miss of each
  // kind of traffic.

  localparam int TRAFFIC_KINDS = 5;

  bit          watching;
  int          traffic;
  string       traffic_names [TRAFFIC_KINDS];
  int          misses [TRAFFIC_KINDS];
  longint      first_miss_cycle [TRAFFIC_KINDS];
  realtime     first_miss_time [TRAFFIC_KINDS];
  logic [19:0] first_miss_ports [TRAFFIC_KINDS];

  initial begin
    watching = 0;
    traffic = 0;
    ring_cycle = 0;
    traffic_names = '{"well-formed frames", "cut frames", "ring reset in each flit of a frame",
                      "headers in the three dropped edges after a ring reset", "ring_in_first high with ring_in_valid low"};
    foreach (misses[i]) begin
      misses[i] = 0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (watching && ring_out_valid !== 1'b1 && ring_out_first !== 1'b0) begin
      if (misses[traffic] == 0) begin
        first_miss_cycle[traffic] = ring_cycle;
        first_miss_time[traffic] = $realtime;
        first_miss_ports[traffic] = {ring_rst_n, ring_out_valid, ring_out_first, 1'b0, ring_out_data};
      end
      if (misses[traffic] < 4) begin
        $display("%0t %s: ring edge %0d, ring_rst_n=%0b ring_out_valid=%0b ring_out_first=%0b ring_out_data=0x%04h",
                 $time, test_name, ring_cycle, ring_rst_n, ring_out_valid, ring_out_first, ring_out_data);
      end
      misses[traffic]++;
    end
  end

  // Frames of every kind for this node and the nodes after it
  task automatic well_formed_frames();
    logic [31:0] value;
    logic [15:0] header;
    logic [31:0] data;
    logic [15:0] status;
    bit          complete;

    read_ok(REG_ID, value);
    read_ok(REG_STATUS, value);
    write_ok(REG_THRESHOLD, 32'h0000_0222);
    read_ok(REG_THRESHOLD, value);
    write_ok(REG_THRESHOLD, 32'h0000_0111);
    for (int hop = 0; hop < 6; hop++) begin
      ring.access(2'(hop), 6'(hop), REG_ID, {$urandom}, 16'h0, header, data, status, complete);
    end

    // Send frames back to back
    ring.wait_idle();
    for (int k = 0; k < 8; k++) begin
      ring.push_flit(1, 1, {2'd0, 6'(k % 3 == 0 ? 1 : 4), REG_ID}, 0);
      ring.push_flit(1, 0, 16'(k), 1);
      ring.push_flit(1, 0, 16'(k * 7), 2);
      ring.push_flit(1, 0, 16'h0, 3);
    end
    ring.wait_idle();
    repeat (4) @(ring.ring_edge);
  endtask

  // Frames cut by a header or an idle cycle, and stray flits
  task automatic cut_frames();
    ring.wait_idle();
    ring.push_flit(1, 1, {2'd1, 6'd1, REG_TRAIN_SOURCE}, 0);
    ring.push_flit(1, 0, 16'h0001, 1);
    ring.push_flit(0, 0, 16'h0, 2);
    ring.push_flit(1, 0, 16'h0000, 2);
    ring.push_flit(1, 0, 16'h0000, 3);
    ring.push_flit(1, 1, {2'd0, 6'd1, REG_ID}, 0);
    ring.push_flit(1, 1, {2'd0, 6'd3, REG_ID}, 0);
    ring.push_flit(1, 0, 16'h0777, 1);
    ring.push_flit(1, 1, {2'd0, 6'd1, REG_ID}, 0);
    ring.push_flit(1, 0, 16'h0, 1);
    ring.push_flit(1, 0, 16'h0, 2);
    ring.push_flit(1, 0, 16'h0, 3);
    ring.push_flit(1, 0, 16'h1234, 3);
    ring.push_flit(1, 0, 16'h5678, 3);
    ring.wait_idle();
    repeat (4) @(ring.ring_edge);
  endtask

  // A ring reset of minimum length at each flit of a write
  task automatic ring_reset_in_frames();
    logic [1:0] code;
    bit         complete;
    for (int position = 0; position < 6; position++) begin
      fork
        ring.write(REG_TRAIN_SOURCE, 32'h0000_0100 | position, code, complete);
        begin
          repeat (position) @(ring.ring_edge);
          ring_reset_pulse(4);
        end
      join
      ring.wait_idle();
      repeat (4) @(ring.ring_edge);
    end
  endtask

  // Headers sampled at edges 1 to 4 after a ring reset
  // The flits are queued at the edge before the one that releases the pin,
  // so the driver puts them on the port from the release edge on and the
  // node samples them at edges 1, 2, 3 and 4 after release.
  task automatic headers_after_ring_reset();
    logic [31:0] value;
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
      read_ok(REG_ID, value);
    end
  endtask

  // Idle cycles with first high, as a sender that leaves first set between
  // frames would drive them
  task automatic first_without_valid();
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
  endtask

  task automatic run_first();
    start_up();
    watching = 1;
    for (int kind = 0; kind < TRAFFIC_KINDS; kind++) begin
      traffic = kind;
      $display("%0t %s: traffic %0d, %s", $time, test_name, kind, traffic_names[kind]);
      case (kind)
        0: well_formed_frames();
        1: cut_frames();
        2: ring_reset_in_frames();
        3: headers_after_ring_reset();
        default: first_without_valid();
      endcase
      repeat (2) @(ring.ring_edge);
    end
    watching = 0;

    // Report each kind of traffic
    for (int kind = 0; kind < TRAFFIC_KINDS; kind++) begin
      if (misses[kind] == 0) begin
        $display("%s: %s: ring_out_first low whenever ring_out_valid is low", test_name, traffic_names[kind]);
      end else begin
        fail($sformatf("%s: ring_out_first high with ring_out_valid low at %0d ring edges, first at ring edge %0d (%0t): ring_rst_n=%0b ring_out_valid=%0b ring_out_first=%0b ring_out_data=0x%04h",
                       traffic_names[kind], misses[kind], first_miss_cycle[kind], first_miss_time[kind],
                       first_miss_ports[kind][19], first_miss_ports[kind][18], first_miss_ports[kind][17],
                       first_miss_ports[kind][15:0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset during a counter snapshot
  // The interface document (Where requests meet) requires a snapshot in
  // progress at a core reset to complete after release with the counters as
  // they are then. The core reset clears the counters and no trigger is
  // offered until the snapshot has ended, so the completed snapshot must
  // show STATUS bit 3 set and all eight COUNTER registers at 0. The bank
  // holds a snapshot of a known load from before the reset, so a stale copy
  // cannot pass for a new one.

  // Take a snapshot outside any reset and read the counters
  task automatic snapshot(output logic [31:0] counters [8]);
    logic [31:0] status;
    write_ok(REG_COMMAND, 32'h2);
    wait_status(32'hC, 32'h8, "snapshot", status);
    for (int i = 0; i < 8; i++) begin
      read_ok(REG_COUNTER + 8'(i), counters[i]);
    end
  endtask

  function automatic string counter_list(input logic [31:0] counters [8]);
    string text;
    text = $sformatf("%0d", counters[0]);
    for (int i = 1; i < 8; i++) begin
      text = {text, $sformatf(" %0d", counters[i])};
    end
    return text;
  endfunction

  // Snapshot command with rst_n asserted at the given core edge after the
  // edge that drives its second data flit
  task automatic snapshot_across_reset(input int round, input int offset_cycles, input int load);
    logic [31:0] loaded [8];
    logic [31:0] released [8];
    logic [31:0] status;
    logic [1:0]  code;
    bit          complete;
    longint      assert_cycle;
    realtime     assert_time;
    longint      release_cycle;
    realtime     release_time;
    bit          wrong;

    // Leave a known snapshot in the bank
    for (int k = 0; k < load; k++) begin
      send_trigger(34'h0_0050_0000 + 34'(round << 12) + 34'(k * 5));
    end
    repeat (200) @(posedge clk);
    snapshot(loaded);
    $display("%0t %s: round %0d, snapshot before the reset reads %s", $time, test_name, round, counter_list(loaded));
    if (loaded[0] != 32'(load)) begin
      fail($sformatf("round %0d: COUNTER0 reads %0d after %0d triggers", round, loaded[0], load));
    end

    // Assert rst_n after the header, ahead of the second data flit
    fork
      ring.write(REG_COMMAND, 32'h2, code, complete);
      begin
        @(ring.data_high_driven);
        repeat (offset_cycles) @(posedge clk);
        rst_n <= 0;
        assert_cycle = core_cycle;
        assert_time = $realtime;
      end
    join
    if (!complete || code != CODE_OK) begin
      fail($sformatf("round %0d: COMMAND snapshot gave status %0d (complete %0d), so no snapshot started", round, code, complete));
    end

    // Check that the snapshot is under way while the core is in reset
    repeat (5) @(ring.ring_edge);
    read_ok(REG_STATUS, status);
    $display("%0t %s: round %0d, STATUS 0x%08h with rst_n low", $time, test_name, round, status);
    if (status[0] || !status[2]) begin
      fail($sformatf("round %0d: STATUS reads 0x%08h in the core reset, expected bit 0 clear and bit 2 set", round, status));
    end

    // Release the core and wait for the transfer and the snapshot to end
    @(posedge clk);
    rst_n <= 1;
    release_cycle = ring_cycle;
    release_time = $realtime;
    $display("%0t %s: round %0d, rst_n asserted at %0t and held for %0d core cycles", $time, test_name, round,
             assert_time, core_cycle - assert_cycle);
    wait_status(32'h7, 32'h1, $sformatf("round %0d after release", round), status);
    for (int i = 0; i < 8; i++) begin
      read_ok(REG_COUNTER + 8'(i), released[i]);
    end
    read_ok(REG_STATUS, status);
    $display("%0t %s: round %0d, after release STATUS 0x%08h, counters %s", $time, test_name, round, status, counter_list(released));

    wrong = !status[3];
    foreach (released[i]) begin
      wrong = wrong || released[i] != 0;
    end
    if (wrong) begin
      fail($sformatf("round %0d: core released at ring edge %0d (%0t), snapshot ended with STATUS 0x%08h (bit 3 = %0b) and counters %s, required bit 3 = 1 and counters 0 0 0 0 0 0 0 0 (snapshot before the reset read %s)",
                     round, release_cycle, release_time, status, status[3], counter_list(released), counter_list(loaded)));
    end

    // Check that a plain snapshot still works after the reset
    snapshot(released);
    if (released[0] != 0) begin
      fail($sformatf("round %0d: fresh snapshot after the reset reads COUNTER0 %0d with no trigger", round, released[0]));
    end
  endtask

  task automatic run_snapshot_reset();
    int leads [3];
    start_up();
    leads = '{1, 4, 7};
    foreach (leads[i]) begin
      $display("%0t %s: round %0d, rst_n falls at core edge %0d after the second data flit is driven", $time, test_name, i, leads[i]);
      snapshot_across_reset(i, leads[i], 9 + 4 * i);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    errors = 0;
    rst_n = 0;
    ring_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $timeformat(-9, 1, " ns", 12);
    $display("%0t test %s", $time, test_name);
    if (test_name == "iface_first") begin
      run_first();
    end else if (test_name == "iface_snapshot_reset") begin
      run_snapshot_reset();
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    finish_case();
  end

endmodule
