// Merger entry

module mpf_merge_entry (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            gate_enable,
  input  logic            write,
  input  logic [38:0]     write_data,
  input  logic            issue,
  input  logic            tick,
  input  logic [8*34-1:0] cand_addr,
  output logic [7:0]      match,
  output logic            queued,
  output logic [38:0]     data
);

  logic       gated_clk;
  logic [1:0] age;
  logic       valid;

  // Gate the line record
  // The gate opens on an early superset of the write, taken from flops, and
  // the exact write selects the data. The write settles too late in the cycle
  // for the gate's enable, which is clocked ahead of the registers.
  mpf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (write) begin
      data <= write_data;
    end
  end

  // Track queued and history state
  // An issued entry starts with age 2 and loses one at each epoch wrap, so it
  // stays valid for 257 to 512 cycles after its handshake.
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 1'b0;
      age <= 2'd0;
    end else if (write) begin
      queued <= 1'b1;
      age <= 2'd0;
    end else if (issue) begin
      queued <= 1'b0;
      age <= 2'd2;
    end else if (tick && !queued && age != 2'd0) begin
      age <= age - 2'd1;
    end
  end

  assign valid = queued | (age != 2'd0);

  // Compare with every candidate
  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign match[i] = valid & (data[38:5] == cand_addr[i*34 +: 34]);
  end

endmodule
