// Lookup and training engine

module mpf_engine
  import mpf_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            trig_valid,
  output logic            trig_ready,
  input  logic [33:0]     trig_addr,
  input  logic [7:0]      trig_src,

  input  logic            cfg_configured,
  input  logic            cfg_train_enable,
  input  logic            cfg_lookup_enable,
  input  logic [2:0]      cfg_threshold1,
  input  logic [2:0]      cfg_threshold2,
  input  logic [2:0]      cfg_threshold3,
  input  logic [1:0]      cfg_depth_limit,
  input  logic [7:0]      cfg_train_match,
  input  logic [7:0]      cfg_train_mask,
  input  logic [7:0]      cfg_lookup_match,
  input  logic [7:0]      cfg_lookup_mask,

  input  logic            clear_request,
  output logic            clear_busy,

  output logic [7:0]      cand_valid,
  output logic [8*34-1:0] cand_addr,
  output logic [8*3-1:0]  cand_conf,
  output logic [8*2-1:0]  cand_depth,

  output logic            ev_trigger,
  output logic            ev_train_write,
  output logic [2:0]      ev_lookups,
  output logic            ev_delta_rejected,
  output logic [2:0]      ev_tag_misses
);

  logic [CONTEXTS-1:0]                            context_free;
  logic [CONTEXTS-1:0]                            admit;
  logic                                           trigger_idle;
  logic                                           expand_idle;

  logic                                           head_valid;
  logic [ADDR_WIDTH-1:0]                          head_addr;
  logic [3:0]                                     head_bank;
  logic [3:0]                                     head_context;
  logic                                           head_train;
  logic                                           head_lookup;
  logic                                           head_pop;

  logic [PORTS-1:0][CONTEXTS-1:0]                 node_pending;
  logic [PORTS-1:0][CONTEXTS-1:0][ADDR_WIDTH-1:0] node_addr;
  logic [PORTS-1:0][CONTEXTS-1:0][3:0]            node_bank;
  logic [PORTS-1:0][CONTEXTS-1:0][COUNT_WIDTH-1:0] node_conf;
  logic [PORTS-1:0][CONTEXTS-1:0][1:0]            node_depth;
  logic [PORTS-1:0][CONTEXTS-1:0]                 grant;

  logic [PORTS-1:0]                               port_valid;
  logic [PORTS-1:0][BANKS-1:0]                    port_select;
  logic [PORTS-1:0][ADDR_WIDTH-1:0]               port_addr;
  logic [PORTS-1:0][ROW_WIDTH-1:0]                port_row;
  logic [PORTS-1:0][3:0]                          port_context;
  logic [PORTS-1:0]                               port_root;
  logic [PORTS-1:0][1:0]                          port_depth;
  logic [PORTS-1:0][COUNT_WIDTH-1:0]              port_conf;
  logic [PORTS-1:0]                               port_train;
  logic [PORTS-1:0]                               port_lookup;

  logic                                           write_next_valid;
  logic [3:0]                                     write_next_bank;
  logic [BANKS-1:0]                               write_select;
  logic [ROW_WIDTH-1:0]                           write_row;
  logic [ENTRY_WIDTH-1:0]                         write_data;
  logic [PORTS-1:0][ENTRY_WIDTH-2:0]              return_data;

  logic [PORTS-1:0]                               train_read_issued;
  logic [PORTS-1:0][ADDR_WIDTH-1:0]               train_read_addr;
  logic [PORTS-1:0]                               train_read_valid;
  logic [PORTS-1:0][ENTRY_WIDTH-1:0]              train_read_entry;

  logic [PORTS-1:0]                               result_valid;
  logic [PORTS-1:0][3:0]                          result_context;
  logic [PORTS-1:0]                               result_root;
  logic [PORTS-1:0][1:0]                          result_depth;
  logic [PORTS-1:0][1:0]                          child_valid;
  logic [PORTS-1:0][1:0][ADDR_WIDTH-1:0]          child_addr;
  logic [PORTS-1:0][1:0][3:0]                     child_bank;
  logic [PORTS-1:0][1:0][COUNT_WIDTH-1:0]         child_conf;

  logic [PORTS-1:0][1:0]                          port_cand_valid;
  logic [PORTS-1:0][1:0][ADDR_WIDTH-1:0]          port_cand_addr;
  logic [PORTS-1:0][1:0][COUNT_WIDTH-1:0]         port_cand_conf;
  logic [PORTS-1:0][1:0][1:0]                     port_cand_depth;
  logic [PORTS-1:0]                               tag_miss;

  mpf_trigger_in u_trigger_in (
    .clk               (clk),
    .reset             (reset),
    .trig_valid        (trig_valid),
    .trig_ready        (trig_ready),
    .trig_addr         (trig_addr),
    .trig_src          (trig_src),
    .cfg_configured    (cfg_configured),
    .cfg_train_enable  (cfg_train_enable),
    .cfg_lookup_enable (cfg_lookup_enable),
    .cfg_depth_limit   (cfg_depth_limit),
    .cfg_train_match   (cfg_train_match),
    .cfg_train_mask    (cfg_train_mask),
    .cfg_lookup_match  (cfg_lookup_match),
    .cfg_lookup_mask   (cfg_lookup_mask),
    .clear_busy        (clear_busy),
    .context_free      (context_free),
    .admit             (admit),
    .head_valid        (head_valid),
    .head_addr         (head_addr),
    .head_bank         (head_bank),
    .head_context      (head_context),
    .head_train        (head_train),
    .head_lookup       (head_lookup),
    .head_pop          (head_pop),
    .idle              (trigger_idle),
    .ev_trigger        (ev_trigger)
  );

  mpf_expand u_expand (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_depth_limit (cfg_depth_limit),
    .admit           (admit),
    .grant           (grant),
    .result_valid    (result_valid),
    .result_context  (result_context),
    .result_root     (result_root),
    .result_depth    (result_depth),
    .child_valid     (child_valid),
    .child_addr      (child_addr),
    .child_bank      (child_bank),
    .child_conf      (child_conf),
    .node_pending    (node_pending),
    .node_addr       (node_addr),
    .node_bank       (node_bank),
    .node_conf       (node_conf),
    .node_depth      (node_depth),
    .context_free    (context_free),
    .idle            (expand_idle)
  );

  mpf_lookup_sched u_sched (
    .clk              (clk),
    .reset            (reset),
    .admit            (admit),
    .node_pending     (node_pending),
    .node_addr        (node_addr),
    .node_bank        (node_bank),
    .node_conf        (node_conf),
    .node_depth       (node_depth),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_bank        (head_bank),
    .head_context     (head_context),
    .head_train       (head_train),
    .head_lookup      (head_lookup),
    .head_pop         (head_pop),
    .write_next_valid (write_next_valid),
    .write_next_bank  (write_next_bank),
    .grant            (grant),
    .port_valid       (port_valid),
    .port_select      (port_select),
    .port_row         (port_row),
    .port_addr        (port_addr),
    .port_context     (port_context),
    .port_root        (port_root),
    .port_depth       (port_depth),
    .port_conf        (port_conf),
    .port_train       (port_train),
    .port_lookup      (port_lookup),
    .ev_lookups       (ev_lookups)
  );

  mpf_xbar u_xbar (
    .clk           (clk),
    .reset         (reset),
    .port_select   (port_select),
    .port_row      (port_row),
    .write_select  (write_select),
    .write_row     (write_row),
    .write_data    (write_data),
    .return_data   (return_data)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_rank
    mpf_rank u_rank (
      .clk               (clk),
      .reset             (reset),
      .cfg_threshold1    (cfg_threshold1),
      .cfg_threshold2    (cfg_threshold2),
      .cfg_threshold3    (cfg_threshold3),
      .cfg_depth_limit   (cfg_depth_limit),
      .port_valid        (port_valid[p]),
      .port_addr         (port_addr[p]),
      .port_context      (port_context[p]),
      .port_root         (port_root[p]),
      .port_depth        (port_depth[p]),
      .port_conf         (port_conf[p]),
      .port_train        (port_train[p]),
      .port_lookup       (port_lookup[p]),
      .return_data       (return_data[p]),
      .train_read_issued (train_read_issued[p]),
      .train_read_addr   (train_read_addr[p]),
      .train_read_valid  (train_read_valid[p]),
      .train_read_entry  (train_read_entry[p]),
      .result_valid      (result_valid[p]),
      .result_context    (result_context[p]),
      .result_root       (result_root[p]),
      .result_depth      (result_depth[p]),
      .child_valid       (child_valid[p]),
      .child_addr        (child_addr[p]),
      .child_bank        (child_bank[p]),
      .child_conf        (child_conf[p]),
      .cand_valid        (port_cand_valid[p]),
      .cand_addr         (port_cand_addr[p]),
      .cand_conf         (port_cand_conf[p]),
      .cand_depth        (port_cand_depth[p]),
      .tag_miss          (tag_miss[p])
    );
  end

  mpf_update u_update (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .train_read_issued (train_read_issued),
    .train_read_addr   (train_read_addr),
    .train_read_valid  (train_read_valid),
    .train_read_entry  (train_read_entry),
    .clear_request     (clear_request),
    .engine_idle       (trigger_idle & expand_idle),
    .clear_busy        (clear_busy),
    .write_next_valid  (write_next_valid),
    .write_next_bank   (write_next_bank),
    .write_select      (write_select),
    .write_row         (write_row),
    .write_data        (write_data),
    .ev_train_write    (ev_train_write),
    .ev_delta_rejected (ev_delta_rejected)
  );

  // Flatten the candidate bus, index port * 2 + successor
  for (genvar p = 0; p < PORTS; p++) begin : g_candidate
    for (genvar k = 0; k < 2; k++) begin : g_successor
      assign cand_valid[p*2 + k] = port_cand_valid[p][k];
      assign cand_addr[(p*2 + k)*34 +: 34] = port_cand_addr[p][k];
      assign cand_conf[(p*2 + k)*3 +: 3] = port_cand_conf[p][k];
      assign cand_depth[(p*2 + k)*2 +: 2] = port_cand_depth[p][k];
    end
  end

  // Count tag misses
  always_comb begin
    ev_tag_misses = '0;
    for (int p = 0; p < PORTS; p++) begin
      ev_tag_misses = ev_tag_misses + 3'(tag_miss[p]);
    end
  end

endmodule
