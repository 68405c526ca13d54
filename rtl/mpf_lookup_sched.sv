// Lookup scheduler and port registers

module mpf_lookup_sched
  import mpf_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset,

  input  logic [CONTEXTS-1:0]                            admit,

  input  logic [PORTS-1:0][CONTEXTS-1:0]                 node_pending,
  input  logic [PORTS-1:0][CONTEXTS-1:0][ADDR_WIDTH-1:0] node_addr,
  input  logic [PORTS-1:0][CONTEXTS-1:0][3:0]            node_bank,
  input  logic [PORTS-1:0][CONTEXTS-1:0][COUNT_WIDTH-1:0] node_conf,
  input  logic [PORTS-1:0][CONTEXTS-1:0][1:0]            node_depth,

  input  logic                                           head_valid,
  input  logic [ADDR_WIDTH-1:0]                          head_addr,
  input  logic [3:0]                                     head_bank,
  input  logic [3:0]                                     head_context,
  input  logic                                           head_train,
  input  logic                                           head_lookup,
  output logic                                           head_pop,

  input  logic                                           write_next_valid,
  input  logic [3:0]                                     write_next_bank,

  output logic [PORTS-1:0][CONTEXTS-1:0]                 grant,

  output logic [PORTS-1:0]                               port_valid,
  output logic [PORTS-1:0][BANKS-1:0]                    port_select,
  output logic [PORTS-1:0][ROW_WIDTH-1:0]                port_row,

  output logic [PORTS-1:0][ADDR_WIDTH-1:0]               port_addr,
  output logic [PORTS-1:0][3:0]                          port_context,
  output logic [PORTS-1:0]                               port_root,
  output logic [PORTS-1:0][1:0]                          port_depth,
  output logic [PORTS-1:0][COUNT_WIDTH-1:0]              port_conf,
  output logic [PORTS-1:0]                               port_train,
  output logic [PORTS-1:0]                               port_lookup,

  output logic [2:0]                                     ev_lookups
);

  logic                      older_upper [CONTEXTS][CONTEXTS];
  logic [CONTEXTS-1:0]       older [CONTEXTS];

  localparam logic [CONTEXTS-1:0] EVEN_CONTEXTS = 16'h5555;

  logic                      root_grant;
  logic [PORTS-1:0]          root_port;

  logic [CONTEXTS-1:0]       pick [PORTS];
  logic [CONTEXTS-1:0]       second [PORTS];
  logic [PORTS-1:0]          pick_any;
  logic [PORTS-1:0]          even_first;
  logic [3:0]                group_bank [PORTS][2];
  logic [ROW_WIDTH-1:0]      group_row [PORTS][2];
  logic [3:0]                pick_bank [PORTS];
  logic [3:0]                second_bank [PORTS];
  logic [ROW_WIDTH-1:0]      pick_row [PORTS];
  logic [ROW_WIDTH-1:0]      second_row [PORTS];

  logic                      clash [PORTS][PORTS][2][2];
  logic                      first_clash [PORTS][PORTS];
  logic                      first_second_clash [PORTS][PORTS];
  logic                      second_clash [PORTS][PORTS];
  logic [CONTEXTS-1:0]       older_than_pick [PORTS];
  logic                      pick_older [PORTS][PORTS];
  logic [PORTS-1:0]          pick_lose;
  logic [PORTS-1:0]          pick_grant;
  logic [PORTS-1:0]          second_valid;
  logic [PORTS-1:0]          second_taken;
  logic [PORTS-1:0]          second_grant;

  logic [PORTS-1:0][CONTEXTS-1:0] port_node;
  logic [ADDR_WIDTH-1:0]     root_addr;
  logic [3:0]                root_context;
  logic                      root_train;
  logic                      root_lookup;

  // Track the age order of contexts
  // Only the upper triangle is stored, because a new tree is younger than every live one.
  always_ff @(posedge clk) begin
    for (int a = 0; a < CONTEXTS; a++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (admit[a] & (j > a)) begin
          older_upper[a][j] <= 1'b0;
        end
        if (admit[a] & (j < a)) begin
          older_upper[j][a] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (i < j) begin
          older[i][j] = older_upper[i][j];
        end else if (i > j) begin
          older[i][j] = ~older_upper[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Grant the level-1 head first, on the port of its slot 0
  assign root_grant = head_valid & ~(write_next_valid & (head_bank == write_next_bank));
  assign head_pop = root_grant;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      root_port[p] = root_grant & (head_context[1:0] == 2'(p));
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [CONTEXTS-1:0] eligible;
    logic [CONTEXTS-1:0] blocked;
    logic [CONTEXTS-1:0] group_pick;
    logic [1:0]          group_any;
    logic [CONTEXTS-1:0] even_before;
    logic                even_older;

    // Mask nodes on the written bank and the head's bank
    // The contexts learn of a grant one edge late, so last cycle's grants are masked here.
    // The head is blocked only by the written bank, so its bank is masked without waiting for its grant.
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        eligible[c] = node_pending[p][c]
                    & ~port_node[p][c]
                    & ~(write_next_valid & (node_bank[p][c] == write_next_bank))
                    & ~(head_valid & (node_bank[p][c] == head_bank));
      end
    end

    // Pick the oldest eligible node of the even and of the odd contexts
    // The older of the two is the port's pick and the other is its fallback for a bank conflict.
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        blocked[c] = 1'b0;
        for (int j = 0; j < CONTEXTS; j++) begin
          if (j % 2 == c % 2) begin
            blocked[c] = blocked[c] | (eligible[j] & older[j][c]);
          end
        end
        group_pick[c] = eligible[c] & ~blocked[c];
      end
    end

    for (genvar g = 0; g < 2; g++) begin : g_group
      logic [3:0]           bank;
      logic [ROW_WIDTH-1:0] row;

      always_comb begin
        bank = '0;
        row = '0;
        for (int c = 0; c < CONTEXTS; c++) begin
          if (c % 2 == g) begin
            bank = bank | ({4{group_pick[c]}} & node_bank[p][c]);
            row = row | ({ROW_WIDTH{group_pick[c]}} & addr_row(node_addr[p][c]));
          end
        end
      end

      assign group_any[g] = |(eligible & (g == 0 ? EVEN_CONTEXTS : ~EVEN_CONTEXTS));
      assign group_bank[p][g] = bank;
      assign group_row[p][g] = row;
    end

    // Compare the two group picks by age
    always_comb begin
      even_older = 1'b0;
      for (int j = 1; j < CONTEXTS; j += 2) begin
        even_before[j] = 1'b0;
        for (int i = 0; i < CONTEXTS; i += 2) begin
          even_before[j] = even_before[j] | (group_pick[i] & older[i][j]);
        end
        even_older = even_older | (group_pick[j] & even_before[j]);
      end
      for (int i = 0; i < CONTEXTS; i += 2) begin
        even_before[i] = 1'b0;
      end
    end

    assign even_first[p] = group_any[0] & (~group_any[1] | even_older);
    assign pick_any[p] = (|group_any) & ~root_port[p];

    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        pick[p][c] = group_pick[c] & ((c % 2 == 0) == even_first[p]);
        second[p][c] = group_pick[c] & ((c % 2 == 0) != even_first[p]);
      end
    end

    assign pick_bank[p] = even_first[p] ? group_bank[p][0] : group_bank[p][1];
    assign pick_row[p] = even_first[p] ? group_row[p][0] : group_row[p][1];
    assign second_bank[p] = even_first[p] ? group_bank[p][1] : group_bank[p][0];
    assign second_row[p] = even_first[p] ? group_row[p][1] : group_row[p][0];

    // Find the contexts older than this port's pick
    always_comb begin
      for (int i = 0; i < CONTEXTS; i++) begin
        older_than_pick[p][i] = |(pick[p] & older[i]);
      end
    end
  end

  // Compare every pair of group picks on other ports before the group order is known
  // Picks on one bank and one row share a single read, so only a different row is a clash.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        for (int gp = 0; gp < 2; gp++) begin
          for (int gq = 0; gq < 2; gq++) begin
            clash[p][q][gp][gq] = (group_bank[p][gp] == group_bank[q][gq]) & (group_row[p][gp] != group_row[q][gq]);
          end
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        first_clash[p][q] = clash[p][q][~even_first[p]][~even_first[q]];
        first_second_clash[p][q] = clash[p][q][~even_first[p]][even_first[q]];
        second_clash[p][q] = clash[p][q][even_first[p]][even_first[q]];
        pick_older[q][p] = |(pick[q] & older_than_pick[p]);
      end
    end
  end

  // Resolve clashes, older pick first, then the lower port
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      pick_lose[q] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (p < q) begin
          pick_lose[q] = pick_lose[q] | (pick_any[p] & first_clash[p][q] & ~pick_older[q][p]);
        end else if (p > q) begin
          pick_lose[q] = pick_lose[q] | (pick_any[p] & first_clash[p][q] & pick_older[p][q]);
        end
      end
      pick_grant[q] = pick_any[q] & ~pick_lose[q];
    end
  end

  // Give a losing port its second pick on a bank nobody else takes
  // Every first pick is compared, granted or not, which is safe because a first pick that lost
  // shares its bank with a winner, and it saves waiting for the first round. Second picks are
  // resolved by port order only.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      second_valid[q] = pick_any[q] & pick_lose[q] & (|second[q]);
    end
    for (int q = 0; q < PORTS; q++) begin
      second_taken[q] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (p != q) begin
          second_taken[q] = second_taken[q] | (pick_any[p] & first_second_clash[p][q]);
        end
        if (p < q) begin
          second_taken[q] = second_taken[q] | (second_valid[p] & second_clash[p][q]);
        end
      end
      second_grant[q] = second_valid[q] & ~second_taken[q];
    end
  end

  // Load the port registers that drive the SRAM pins
  for (genvar p = 0; p < PORTS; p++) begin : g_register
    logic [CONTEXTS-1:0]  next_node;
    logic [BANKS-1:0]     next_select;
    logic [ROW_WIDTH-1:0] next_row;

    assign next_node = (pick[p] & {CONTEXTS{pick_grant[p]}}) | (second[p] & {CONTEXTS{second_grant[p]}});

    assign next_select = ({BANKS{root_port[p]}} & (BANKS'(1) << head_bank))
                       | ({BANKS{pick_grant[p]}} & (BANKS'(1) << pick_bank[p]))
                       | ({BANKS{second_grant[p]}} & (BANKS'(1) << second_bank[p]));

    assign next_row = ({ROW_WIDTH{root_port[p]}} & addr_row(head_addr))
                    | ({ROW_WIDTH{pick_grant[p]}} & pick_row[p])
                    | ({ROW_WIDTH{second_grant[p]}} & second_row[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        port_valid[p] <= 1'b0;
        port_select[p] <= '0;
        port_root[p] <= 1'b0;
        port_node[p] <= '0;
      end else begin
        port_valid[p] <= root_port[p] | pick_grant[p] | second_grant[p];
        port_select[p] <= next_select;
        port_root[p] <= root_port[p];
        port_node[p] <= next_node;
      end
    end

    always_ff @(posedge clk) begin
      port_row[p] <= next_row;
    end
  end

  assign grant = port_node;

  // Keep the level-1 payload, since the queue moves on when it is granted
  always_ff @(posedge clk) begin
    if (root_grant) begin
      root_addr <= head_addr;
      root_context <= head_context;
      root_train <= head_train;
      root_lookup <= head_lookup;
    end
  end

  // Mux the node payloads in stage X
  // A slot keeps its payload until its own result returns, so it can be read a cycle after the grant.
  // The row bits are already in the port register and are not muxed again.
  for (genvar p = 0; p < PORTS; p++) begin : g_payload
    logic [ADDR_WIDTH-13:0] node_high;
    logic [3:0]             node_low;
    logic [ADDR_WIDTH-1:0]  node_word;
    logic [3:0]             node_context;
    logic [1:0]             node_depth_sum;
    logic [COUNT_WIDTH-1:0] node_conf_sum;

    always_comb begin
      node_high = port_root[p] ? root_addr[ADDR_WIDTH-1:12] : '0;
      node_low = port_root[p] ? root_addr[3:0] : '0;
      node_context = port_root[p] ? root_context : '0;
      node_depth_sum = '0;
      node_conf_sum = port_root[p] ? COUNT_MAX : '0;
      node_word = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        node_word = node_addr[p][c];
        node_high = node_high | ({(ADDR_WIDTH-12){port_node[p][c]}} & node_word[ADDR_WIDTH-1:12]);
        node_low = node_low | ({4{port_node[p][c]}} & node_word[3:0]);
        node_context = node_context | ({4{port_node[p][c]}} & 4'(c));
        node_depth_sum = node_depth_sum | ({2{port_node[p][c]}} & node_depth[p][c]);
        node_conf_sum = node_conf_sum | ({COUNT_WIDTH{port_node[p][c]}} & node_conf[p][c]);
      end
    end

    assign port_addr[p] = {node_high, port_row[p], node_low};
    assign port_context[p] = node_context;
    assign port_depth[p] = node_depth_sum;
    assign port_conf[p] = node_conf_sum;
    assign port_train[p] = port_root[p] & root_train;
    assign port_lookup[p] = port_root[p] ? root_lookup : (|port_node[p]);
  end

  // Count tree lookups in stage X
  always_comb begin
    ev_lookups = '0;
    for (int p = 0; p < PORTS; p++) begin
      ev_lookups = ev_lookups + 3'(port_valid[p] & port_lookup[p]);
    end
  end

endmodule
