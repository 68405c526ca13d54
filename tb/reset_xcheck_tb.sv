// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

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
  integer      unknown_edges;
  integer      checked_edges;
  bit          checking;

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

  // Clocks at their functional periods
  initial begin
    clk = 0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Check the control outputs at every core edge once reset has acted
  always @(posedge clk) begin
    if (checking) begin
      checked_edges = checked_edges + 1;
      if ((^{trig_ready, pf_valid, ring_out_valid, ring_out_first, scan_out}) === 1'bx) begin
        unknown_edges = unknown_edges + 1;
        if (unknown_edges <= 5) begin
          $display("%0t unknown control output: trig_ready %b pf_valid %b ring_out_valid %b ring_out_first %b scan_out %b",
                   $time, trig_ready, pf_valid, ring_out_valid, ring_out_first, scan_out);
        end
      end
    end
  end

  // Apply both resets at minimum length, each from a flop on its own clock
  initial begin
    $timeformat(-9, 1, " ns", 10);
    unknown_edges = 0;
    checked_edges = 0;
    checking = 0;
    trig_valid = 0;
    trig_addr = 0;
    trig_src = 0;
    pf_ready = 1;
    ring_in_valid = 0;
    ring_in_first = 0;
    ring_in_data = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    $display("applying rst_n and ring_rst_n for 4 cycles of their own clocks");
    fork
      begin
        repeat (4) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1;
      end
    join

    // Start checking once the reset pipelines have passed the release
    repeat (4) @(posedge ring_clk);
    checking = 1;
    $display("%0t checking control outputs", $time);
    repeat (600) @(posedge clk);
    checking = 0;

    $display("%0d of %0d core edges had an unknown control output", unknown_edges, checked_edges);
    if (unknown_edges == 0 && checked_edges > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
