// Event counters and snapshot bank

module mpf_counters (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            ev_trigger,
  input  logic            ev_train_write,
  input  logic [2:0]      ev_lookups,
  input  logic            ev_prefetch,
  input  logic [3:0]      ev_duplicates,
  input  logic [3:0]      ev_overflow,
  input  logic            ev_delta_rejected,
  input  logic [2:0]      ev_tag_misses,
  input  logic            snapshot_capture,
  output logic [8*32-1:0] snapshot
);

  logic [7:0][3:0]  event_count;
  logic [7:0][3:0]  increment;
  logic [7:0]       counter_enable;
  logic [7:0]       counter_clk;
  logic [7:0][31:0] count;
  logic             snapshot_clk;

  // Order the events by counter number
  assign event_count[0] = {3'd0, ev_trigger};
  assign event_count[1] = {3'd0, ev_train_write};
  assign event_count[2] = {1'b0, ev_lookups};
  assign event_count[3] = {3'd0, ev_prefetch};
  assign event_count[4] = ev_duplicates;
  assign event_count[5] = ev_overflow;
  assign event_count[6] = {3'd0, ev_delta_rejected};
  assign event_count[7] = {1'b0, ev_tag_misses};

  // Register the event counts
  // The events leave the scheduler grant and the merger compare late in the
  // cycle, so they are registered before the 32-bit adders.
  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment <= event_count;
    end
  end

  // Count, clocked only on an event
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [31:0] value;

    assign counter_enable[i] = reset | (increment[i] != 4'd0);

    mpf_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[i])
    );

    always_ff @(posedge counter_clk[i]) begin
      if (reset) begin
        value <= 32'd0;
      end else begin
        value <= value + {28'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // Copy the counters into the snapshot bank
  mpf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
