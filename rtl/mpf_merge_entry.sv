// Merger entry

module mpf_merge_entry (
  input  logic            clk,
  input  logic            reset,
  input  logic            write,
  input  logic [38:0]     write_data,
  input  logic            issue,
  input  logic            tick,
  input  logic [8*34-1:0] cand_addr,
  output logic [7:0]      match,
  output logic            queued,
  output logic [38:0]     data
);

  logic [1:0] age;
  logic       expiring;
  logic       visible;

  // Store the line record
  // The record has no clock gate, because the merger writes often and a gated
  // branch of its own arrived apart from the free registers around it.
  always_ff @(posedge clk) begin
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

  // Compare with every candidate
  // The entry is compared as it will be after this cycle, because the insert
  // stage runs a cycle behind the compare. An entry that a staged survivor
  // overwrites now, or that expires at this tick, no longer matches.
  assign expiring = tick & !queued & (age == 2'd1);
  assign visible = (queued | (age != 2'd0)) & !expiring & !write;

  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign match[i] = visible & (data[38:5] == cand_addr[i*34 +: 34]);
  end

endmodule
