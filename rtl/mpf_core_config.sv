// Core side of the ring crossings

module mpf_core_config (
  input  logic       clk,
  input  logic       reset,
  input  logic       transfer_request,
  output logic       transfer_acknowledge,
  input  logic       transfer_train_enable,
  input  logic       transfer_lookup_enable,
  input  logic [2:0] transfer_threshold1,
  input  logic [2:0] transfer_threshold2,
  input  logic [2:0] transfer_threshold3,
  input  logic [1:0] transfer_depth_limit,
  input  logic [7:0] transfer_train_match,
  input  logic [7:0] transfer_train_mask,
  input  logic [7:0] transfer_lookup_match,
  input  logic [7:0] transfer_lookup_mask,
  input  logic       transfer_clear,
  output logic       core_configured,
  output logic       cfg_train_enable,
  output logic       cfg_lookup_enable,
  output logic [2:0] cfg_threshold1,
  output logic [2:0] cfg_threshold2,
  output logic [2:0] cfg_threshold3,
  output logic [1:0] cfg_depth_limit,
  output logic [7:0] cfg_train_match,
  output logic [7:0] cfg_train_mask,
  output logic [7:0] cfg_lookup_match,
  output logic [7:0] cfg_lookup_mask,
  output logic       clear_request,
  input  logic       snapshot_request,
  output logic       snapshot_acknowledge,
  output logic       snapshot_capture
);

  logic transfer_request_sync;
  logic capture;
  logic snapshot_request_sync;
  logic snapshot_seen;

  // Synchronize the ring's requests
  mpf_sync #(.STAGES(2)) u_transfer_request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (transfer_request_sync)
  );

  mpf_sync #(.STAGES(2)) u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // Capture on a request not yet acknowledged
  // The test is on the level, so a request that is still high when the core
  // leaves reset is served and the ring never waits for a lost edge.
  assign capture = transfer_request_sync & !transfer_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_acknowledge <= 1'b0;
    end else if (capture) begin
      transfer_acknowledge <= 1'b1;
    end else if (!transfer_request_sync) begin
      transfer_acknowledge <= 1'b0;
    end
  end

  // Hold the configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_train_enable  <= 1'b1;
      cfg_lookup_enable <= 1'b1;
      cfg_threshold1    <= 3'd1;
      cfg_threshold2    <= 3'd1;
      cfg_threshold3    <= 3'd1;
      cfg_depth_limit   <= 2'd3;
      cfg_train_match   <= 8'd0;
      cfg_train_mask    <= 8'd0;
      cfg_lookup_match  <= 8'd0;
      cfg_lookup_mask   <= 8'd0;
    end else if (capture) begin
      cfg_train_enable  <= transfer_train_enable;
      cfg_lookup_enable <= transfer_lookup_enable;
      cfg_threshold1    <= transfer_threshold1;
      cfg_threshold2    <= transfer_threshold2;
      cfg_threshold3    <= transfer_threshold3;
      cfg_depth_limit   <= transfer_depth_limit;
      cfg_train_match   <= transfer_train_match;
      cfg_train_mask    <= transfer_train_mask;
      cfg_lookup_match  <= transfer_lookup_match;
      cfg_lookup_mask   <= transfer_lookup_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_configured <= 1'b0;
    end else if (capture) begin
      core_configured <= 1'b1;
    end
  end

  // Start a table clear
  // A clear carried by the first transfer after a core reset is ignored,
  // because the reset itself starts a table clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= capture & core_configured & transfer_clear;
    end
  end

  // Answer the snapshot request
  // The bank is copied on a rising request only. The seen flag resets to 0,
  // so a request still high after a core reset copies the counters as they
  // are after the release; the ring cleared its valid flag when it raised the
  // request.
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_seen <= 1'b0;
    end else begin
      snapshot_seen <= snapshot_request_sync;
    end
  end

  assign snapshot_capture = snapshot_request_sync & !snapshot_seen & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

endmodule
