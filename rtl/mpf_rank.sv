// Rank unit

module mpf_rank
  import mpf_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic [COUNT_WIDTH-1:0]           cfg_threshold1,
  input  logic [COUNT_WIDTH-1:0]           cfg_threshold2,
  input  logic [COUNT_WIDTH-1:0]           cfg_threshold3,
  input  logic [1:0]                       cfg_depth_limit,

  input  logic                             port_valid,
  input  logic [ADDR_WIDTH-1:0]            port_addr,
  input  logic [3:0]                       port_context,
  input  logic                             port_root,
  input  logic [1:0]                       port_depth,
  input  logic [COUNT_WIDTH-1:0]           port_conf,
  input  logic                             port_train,
  input  logic                             port_lookup,

  input  logic [ENTRY_WIDTH-2:0]           return_data,

  output logic                             train_read_issued,
  output logic [ADDR_WIDTH-1:0]            train_read_addr,
  output logic                             train_read_valid,
  output logic [ENTRY_WIDTH-1:0]           train_read_entry,

  output logic                             result_valid,
  output logic [3:0]                       result_context,
  output logic                             result_root,
  output logic [1:0]                       result_depth,
  output logic [1:0]                       child_valid,
  output logic [1:0][ADDR_WIDTH-1:0]       child_addr,
  output logic [1:0][3:0]                  child_bank,
  output logic [1:0][COUNT_WIDTH-1:0]      child_conf,

  output logic [1:0]                       cand_valid,
  output logic [1:0][ADDR_WIDTH-1:0]       cand_addr,
  output logic [1:0][COUNT_WIDTH-1:0]      cand_conf,
  output logic [1:0][1:0]                  cand_depth,

  output logic                             tag_miss
);

  logic                           read_valid;
  logic [ADDR_WIDTH-1:0]          read_addr;
  logic [3:0]                     read_context;
  logic                           read_root;
  logic [1:0]                     read_depth;
  logic [COUNT_WIDTH-1:0]         read_conf;
  logic                           read_train;
  logic                           read_lookup;

  logic                           rank_valid;
  logic [ENTRY_WIDTH-1:0]         rank_entry;
  logic [ADDR_WIDTH-1:0]          rank_addr;
  logic [3:0]                     rank_context;
  logic                           rank_root;
  logic [1:0]                     rank_depth;
  logic [COUNT_WIDTH-1:0]         rank_conf;
  logic                           rank_train;
  logic                           rank_lookup;

  logic                           tag_hit;
  logic [SUCCESSORS-1:0][COUNT_WIDTH-1:0] count;
  logic [SUCCESSORS-1:0][DELTA_WIDTH-1:0] delta;
  logic [SUCCESSORS-1:0][COUNT_WIDTH-1:0] path_conf;
  logic [SUCCESSORS-1:0]          passes;
  logic [SUCCESSORS-1:0]          beats [SUCCESSORS];
  logic [SUCCESSORS-1:0][1:0]     beaten;
  logic [SUCCESSORS-1:0]          first;
  logic [SUCCESSORS-1:0]          second;
  logic [1:0]                     child_depth;
  logic [COUNT_WIDTH-1:0]         threshold;
  logic                           issue_allowed;

  logic [1:0]                     select_valid;
  logic [1:0][DELTA_WIDTH-1:0]    select_delta;
  logic [1:0][COUNT_WIDTH-1:0]    select_conf;

  logic                           add_valid;
  logic [ADDR_WIDTH-1:0]          add_addr;
  logic [3:0]                     add_context;
  logic                           add_root;
  logic [1:0]                     add_depth;
  logic [1:0]                     add_child_valid;
  logic [1:0][DELTA_WIDTH-1:0]    add_delta;
  logic [1:0][COUNT_WIDTH-1:0]    add_conf;

  // Follow the request to the SRAM in stage X
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= port_addr;
    read_context <= port_context;
    read_root <= port_root;
    read_depth <= port_depth;
    read_conf <= port_conf;
    read_train <= port_train;
    read_lookup <= port_lookup;
  end

  assign train_read_issued = read_valid & read_root & read_train;
  assign train_read_addr = read_addr;

  // Capture the returned entry in stage R
  always_ff @(posedge clk) begin
    if (reset) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_entry <= {return_data, 1'b0};
    rank_addr <= read_addr;
    rank_context <= read_context;
    rank_root <= read_root;
    rank_depth <= read_depth;
    rank_conf <= read_conf;
    rank_train <= read_train;
    rank_lookup <= read_lookup;
  end

  assign train_read_valid = rank_valid & rank_root & rank_train;
  assign train_read_entry = rank_entry;

  // Check the tag in stage K
  assign tag_hit = rank_entry[ENTRY_VALID] & (rank_entry[ENTRY_TAG_HIGH:ENTRY_TAG_LOW] == addr_tag(rank_addr));
  assign tag_miss = rank_valid & ~tag_hit;

  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      delta[i] = rank_entry[ENTRY_SUCCESSOR_HIGH - SUCCESSOR_WIDTH*i -: DELTA_WIDTH];
      count[i] = rank_entry[ENTRY_SUCCESSOR_HIGH - SUCCESSOR_WIDTH*i - DELTA_WIDTH -: COUNT_WIDTH];
    end
  end

  // Order successors by count, ties to the lower slot
  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      for (int j = 0; j < SUCCESSORS; j++) begin
        if (i < j) begin
          beats[i][j] = count[i] >= count[j];
        end else if (i > j) begin
          beats[i][j] = count[i] > count[j];
        end else begin
          beats[i][j] = 1'b0;
        end
      end
    end
    for (int i = 0; i < SUCCESSORS; i++) begin
      beaten[i] = '0;
      for (int j = 0; j < SUCCESSORS; j++) begin
        beaten[i] = beaten[i] + 2'(beats[j][i]);
      end
      first[i] = beaten[i] == 2'd0;
      second[i] = beaten[i] == 2'd1;
    end
  end

  // Apply the depth threshold to each path
  assign child_depth = rank_depth + 2'd1;

  always_comb begin
    case (child_depth)
      2'd1:    threshold = cfg_threshold1;
      2'd2:    threshold = cfg_threshold2;
      default: threshold = cfg_threshold3;
    endcase
  end

  assign issue_allowed = rank_valid & rank_lookup & tag_hit & (child_depth <= cfg_depth_limit);

  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      path_conf[i] = (count[i] < rank_conf) ? count[i] : rank_conf;
      passes[i] = issue_allowed & (count[i] != '0) & (path_conf[i] >= threshold);
    end
  end

  // Select the two strongest successors
  always_comb begin
    select_valid = '0;
    select_delta = '0;
    select_conf = '0;
    for (int i = 0; i < SUCCESSORS; i++) begin
      select_valid[0] = select_valid[0] | (first[i] & passes[i]);
      select_delta[0] = select_delta[0] | ({DELTA_WIDTH{first[i]}} & delta[i]);
      select_conf[0] = select_conf[0] | ({COUNT_WIDTH{first[i]}} & path_conf[i]);
      select_valid[1] = select_valid[1] | (second[i] & passes[i]);
      select_delta[1] = select_delta[1] | ({DELTA_WIDTH{second[i]}} & delta[i]);
      select_conf[1] = select_conf[1] | ({COUNT_WIDTH{second[i]}} & path_conf[i]);
    end
    if (rank_depth == 2'd2) begin
      select_valid[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= rank_addr;
    add_context <= rank_context;
    add_root <= rank_root;
    add_depth <= rank_depth;
    add_child_valid <= select_valid;
    add_delta <= select_delta;
    add_conf <= select_conf;
  end

  // Add the deltas and hash the children in stage A
  for (genvar k = 0; k < 2; k++) begin : g_child
    assign child_addr[k] = add_addr + {{(ADDR_WIDTH-DELTA_WIDTH){add_delta[k][DELTA_WIDTH-1]}}, add_delta[k]};
    assign child_bank[k] = bank_hash(child_addr[k]);
    assign child_conf[k] = add_conf[k];
    assign child_valid[k] = add_valid & add_child_valid[k];
  end

  assign result_valid = add_valid;
  assign result_context = add_context;
  assign result_root = add_root;
  assign result_depth = add_depth;

  // Register the candidates for the merger
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= child_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      cand_addr[k] <= child_addr[k];
      cand_conf[k] <= child_conf[k];
      cand_depth[k] <= add_depth + 2'd1;
    end
  end

endmodule
