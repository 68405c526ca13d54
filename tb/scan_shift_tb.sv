// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED = 128;
  localparam int DEPTH = 8192;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire trig_ready;
  wire pf_valid;
  wire [33:0] pf_addr;
  wire [2:0] pf_conf;
  wire [1:0] pf_depth;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  mpf dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .trig_valid     (1'b0),
    .trig_ready     (trig_ready),
    .trig_addr      (34'd0),
    .trig_src       (8'd0),
    .pf_valid       (pf_valid),
    .pf_ready       (1'b0),
    .pf_addr        (pf_addr),
    .pf_conf        (pf_conf),
    .pf_depth       (pf_depth),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks at 100 MHz
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int length [CHAINS];
  int longest;
  bit history [CHAINS][DEPTH];
  int compared [CHAINS];
  int failed [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Read the chain lengths that the layout recorded
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("scan: no length given for chain %0d", chain);
        $fatal(1, "SCAN SHIFT FAIL");
      end
      length[chain] = given;
      if (length[chain] + CHECKED > DEPTH) begin
        $display("scan: chain %0d is longer than the testbench holds", chain);
        $fatal(1, "SCAN SHIFT FAIL");
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));
      $display("scan: chain %0d has %0d flops, scan_out %s", chain, length[chain],
        length[chain] % 2 ? "inverted" : "true");
    end
  end

  // Drive a pseudo-random bit into each chain on the falling edge, after checking what came out
  initial begin
    int cycle;
    int errors;
    #1;
    for (cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        bit expected;
        logic [15:0] state;
        age = cycle - length[chain];
        if (age >= 0 && compared[chain] < CHECKED) begin
          expected = history[chain][age] ^ (length[chain] % 2 == 1);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failed[chain] < 4) begin
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                expected);
            end
            failed[chain]++;
          end
        end
        state = lfsr[chain];
        scan_in[chain] = state[0];
        history[chain][cycle] = state[0];
        lfsr[chain] = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, longest + CHECKED);
      end
    end

    // Report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d compared %0d bits, %0d wrong", chain, compared[chain], failed[chain]);
      if (compared[chain] < CHECKED || failed[chain] > 0) begin
        errors++;
      end
    end
    if (errors > 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
