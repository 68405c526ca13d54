// Markov prefetcher top

module mpf #(
  parameter int MERGE_DEPTH = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig_valid,
  output logic        trig_ready,
  input  logic [33:0] trig_addr,
  input  logic [7:0]  trig_src,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [33:0] pf_addr,
  output logic [2:0]  pf_conf,
  output logic [1:0]  pf_depth,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic            core_reset_pipe;
  logic            core_reset;
  logic            ring_reset_pipe;
  logic            ring_reset;
  logic            engine_trig_valid;
  logic            engine_trig_ready;
  logic            merge_pf_valid;
  logic            merge_pf_ready;
  logic            core_configured;
  logic            cfg_train_enable;
  logic            cfg_lookup_enable;
  logic [2:0]      cfg_threshold1;
  logic [2:0]      cfg_threshold2;
  logic [2:0]      cfg_threshold3;
  logic [1:0]      cfg_depth_limit;
  logic [7:0]      cfg_train_match;
  logic [7:0]      cfg_train_mask;
  logic [7:0]      cfg_lookup_match;
  logic [7:0]      cfg_lookup_mask;
  logic            clear_request;
  logic            clear_busy;
  logic [7:0]      cand_valid;
  logic [8*34-1:0] cand_addr;
  logic [8*3-1:0]  cand_conf;
  logic [8*2-1:0]  cand_depth;
  logic            ev_trigger;
  logic            ev_train_write;
  logic [2:0]      ev_lookups;
  logic            ev_delta_rejected;
  logic [2:0]      ev_tag_misses;
  logic            ev_prefetch;
  logic [3:0]      ev_duplicates;
  logic [3:0]      ev_overflow;
  logic            snapshot_capture;
  logic [8*32-1:0] snapshot_counters;
  logic            transfer_request;
  logic            transfer_acknowledge;
  logic            transfer_train_enable;
  logic            transfer_lookup_enable;
  logic [2:0]      transfer_threshold1;
  logic [2:0]      transfer_threshold2;
  logic [2:0]      transfer_threshold3;
  logic [1:0]      transfer_depth_limit;
  logic [7:0]      transfer_train_match;
  logic [7:0]      transfer_train_mask;
  logic [7:0]      transfer_lookup_match;
  logic [7:0]      transfer_lookup_mask;
  logic            transfer_clear;
  logic            snapshot_request;
  logic            snapshot_acknowledge;
  logic            ring_in_valid_gated;
  logic            node_out_valid;
  logic            node_out_first;
  logic            access_valid;
  logic            access_write;
  logic [7:0]      access_address;
  logic [1:0]      access_status;
  logic [31:0]     read_data;
  logic            write_valid;
  logic [7:0]      write_address;
  logic [31:0]     write_data;

  // Pipeline the reset pins
  mpf_sync #(.STAGES(3)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_pipe)
  );

  assign core_reset = !core_reset_pipe;

  mpf_sync #(.STAGES(3)) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_pipe)
  );

  assign ring_reset = !ring_reset_pipe;

  // Gate the handshakes with the reset pins
  // The pipelines take three edges to act, so the pins themselves close the
  // ports at once, and from any power-up state. Both directions are gated so
  // the units never count a transfer that the outside did not see.
  assign engine_trig_valid   = trig_valid & rst_n;
  assign trig_ready          = engine_trig_ready & rst_n;
  assign pf_valid            = merge_pf_valid & rst_n;
  assign merge_pf_ready      = pf_ready & rst_n;
  assign ring_in_valid_gated = ring_in_valid & ring_rst_n;
  assign ring_out_valid      = node_out_valid & ring_rst_n;
  assign ring_out_first      = node_out_first & ring_rst_n;

  // Table, trees and lookups
  mpf_engine u_engine (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .trig_valid        (engine_trig_valid),
    .trig_ready        (engine_trig_ready),
    .trig_addr         (trig_addr),
    .trig_src          (trig_src),
    .cfg_configured    (core_configured),
    .cfg_train_enable  (cfg_train_enable),
    .cfg_lookup_enable (cfg_lookup_enable),
    .cfg_threshold1    (cfg_threshold1),
    .cfg_threshold2    (cfg_threshold2),
    .cfg_threshold3    (cfg_threshold3),
    .cfg_depth_limit   (cfg_depth_limit),
    .cfg_train_match   (cfg_train_match),
    .cfg_train_mask    (cfg_train_mask),
    .cfg_lookup_match  (cfg_lookup_match),
    .cfg_lookup_mask   (cfg_lookup_mask),
    .clear_request     (clear_request),
    .clear_busy        (clear_busy),
    .cand_valid        (cand_valid),
    .cand_addr         (cand_addr),
    .cand_conf         (cand_conf),
    .cand_depth        (cand_depth),
    .ev_trigger        (ev_trigger),
    .ev_train_write    (ev_train_write),
    .ev_lookups        (ev_lookups),
    .ev_delta_rejected (ev_delta_rejected),
    .ev_tag_misses     (ev_tag_misses)
  );

  // Pending-request merger
  mpf_merge #(.MERGE_DEPTH(MERGE_DEPTH)) u_merge (
    .clk           (clk),
    .reset         (core_reset),
    .cand_valid    (cand_valid),
    .cand_addr     (cand_addr),
    .cand_conf     (cand_conf),
    .cand_depth    (cand_depth),
    .pf_valid      (merge_pf_valid),
    .pf_ready      (merge_pf_ready),
    .pf_addr       (pf_addr),
    .pf_conf       (pf_conf),
    .pf_depth      (pf_depth),
    .ev_prefetch   (ev_prefetch),
    .ev_duplicates (ev_duplicates),
    .ev_overflow   (ev_overflow)
  );

  // Event counters
  mpf_counters u_counters (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .ev_trigger        (ev_trigger),
    .ev_train_write    (ev_train_write),
    .ev_lookups        (ev_lookups),
    .ev_prefetch       (ev_prefetch),
    .ev_duplicates     (ev_duplicates),
    .ev_overflow       (ev_overflow),
    .ev_delta_rejected (ev_delta_rejected),
    .ev_tag_misses     (ev_tag_misses),
    .snapshot_capture  (snapshot_capture),
    .snapshot          (snapshot_counters)
  );

  // Core side of the crossings
  mpf_core_config u_core_config (
    .clk                    (clk),
    .reset                  (core_reset),
    .transfer_request       (transfer_request),
    .transfer_acknowledge   (transfer_acknowledge),
    .transfer_train_enable  (transfer_train_enable),
    .transfer_lookup_enable (transfer_lookup_enable),
    .transfer_threshold1    (transfer_threshold1),
    .transfer_threshold2    (transfer_threshold2),
    .transfer_threshold3    (transfer_threshold3),
    .transfer_depth_limit   (transfer_depth_limit),
    .transfer_train_match   (transfer_train_match),
    .transfer_train_mask    (transfer_train_mask),
    .transfer_lookup_match  (transfer_lookup_match),
    .transfer_lookup_mask   (transfer_lookup_mask),
    .transfer_clear         (transfer_clear),
    .core_configured        (core_configured),
    .cfg_train_enable       (cfg_train_enable),
    .cfg_lookup_enable      (cfg_lookup_enable),
    .cfg_threshold1         (cfg_threshold1),
    .cfg_threshold2         (cfg_threshold2),
    .cfg_threshold3         (cfg_threshold3),
    .cfg_depth_limit        (cfg_depth_limit),
    .cfg_train_match        (cfg_train_match),
    .cfg_train_mask         (cfg_train_mask),
    .cfg_lookup_match       (cfg_lookup_match),
    .cfg_lookup_mask        (cfg_lookup_mask),
    .clear_request          (clear_request),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_capture       (snapshot_capture)
  );

  // Register file and ring side of the crossings
  mpf_regs u_regs (
    .clk                    (ring_clk),
    .reset                  (ring_reset),
    .scan_en                (scan_en),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_status          (access_status),
    .read_data              (read_data),
    .write_valid            (write_valid),
    .write_address          (write_address),
    .write_data             (write_data),
    .transfer_request       (transfer_request),
    .transfer_acknowledge   (transfer_acknowledge),
    .core_configured        (core_configured),
    .transfer_train_enable  (transfer_train_enable),
    .transfer_lookup_enable (transfer_lookup_enable),
    .transfer_threshold1    (transfer_threshold1),
    .transfer_threshold2    (transfer_threshold2),
    .transfer_threshold3    (transfer_threshold3),
    .transfer_depth_limit   (transfer_depth_limit),
    .transfer_train_match   (transfer_train_match),
    .transfer_train_mask    (transfer_train_mask),
    .transfer_lookup_match  (transfer_lookup_match),
    .transfer_lookup_mask   (transfer_lookup_mask),
    .transfer_clear         (transfer_clear),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_counters      (snapshot_counters)
  );

  // Ring node
  mpf_ring u_ring (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .in_valid       (ring_in_valid_gated),
    .in_first       (ring_in_first),
    .in_data        (ring_in_data),
    .out_valid      (node_out_valid),
    .out_first      (node_out_first),
    .out_data       (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_status  (access_status),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Tie off scan out until scan insertion
  assign scan_out = 8'd0;

endmodule
