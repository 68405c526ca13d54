// Tree contexts and child placement

module mpf_expand
  import mpf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  input  logic [1:0]                                   cfg_depth_limit,

  input  logic [CONTEXTS-1:0]                          admit,
  input  logic [PORTS-1:0][CONTEXTS-1:0]               grant,

  input  logic [PORTS-1:0]                             result_valid,
  input  logic [PORTS-1:0][3:0]                        result_context,
  input  logic [PORTS-1:0]                             result_root,
  input  logic [PORTS-1:0][1:0]                        result_depth,
  input  logic [PORTS-1:0][1:0]                        child_valid,
  input  logic [PORTS-1:0][1:0][ADDR_WIDTH-1:0]        child_addr,
  input  logic [PORTS-1:0][1:0][3:0]                   child_bank,
  input  logic [PORTS-1:0][1:0][COUNT_WIDTH-1:0]       child_conf,

  output logic [PORTS-1:0][CONTEXTS-1:0]               node_pending,
  output logic [PORTS-1:0][CONTEXTS-1:0][ADDR_WIDTH-1:0] node_addr,
  output logic [PORTS-1:0][CONTEXTS-1:0][3:0]          node_bank,
  output logic [PORTS-1:0][CONTEXTS-1:0][COUNT_WIDTH-1:0] node_conf,
  output logic [PORTS-1:0][CONTEXTS-1:0][1:0]          node_depth,

  output logic [CONTEXTS-1:0]                          context_free,
  output logic                                         idle
);

  logic [PORTS-1:0][CONTEXTS-1:0] result_hit;
  logic [PORTS-1:0][1:0]          child_lookup;

  logic [CONTEXTS-1:0]            root_outstanding;
  logic [CONTEXTS-1:0][SLOTS-1:0] slot_pending;
  logic [CONTEXTS-1:0][SLOTS-1:0] slot_in_flight;
  logic [CONTEXTS-1:0][SLOTS-1:0] slot_write;
  logic [CONTEXTS-1:0][SLOTS-1:0] slot_done;
  logic [CONTEXTS-1:0][SLOTS-1:0] slot_granted;
  logic [CONTEXTS-1:0]            root_done;

  logic [CONTEXTS-1:0][SLOTS-1:0][ADDR_WIDTH-1:0]  write_addr;
  logic [CONTEXTS-1:0][SLOTS-1:0][3:0]             write_bank;
  logic [CONTEXTS-1:0][SLOTS-1:0][COUNT_WIDTH-1:0] write_conf;
  logic [CONTEXTS-1:0][SLOTS-1:0]                  write_deep;

  logic [CONTEXTS-1:0][SLOTS-1:0][ADDR_WIDTH-1:0]  slot_addr;
  logic [CONTEXTS-1:0][SLOTS-1:0][3:0]             slot_bank;
  logic [CONTEXTS-1:0][SLOTS-1:0][COUNT_WIDTH-1:0] slot_conf;
  logic [CONTEXTS-1:0][SLOTS-1:0]                  slot_deep;

  // Decode the context of each result and look up a child only below the depth limit
  for (genvar p = 0; p < PORTS; p++) begin : g_result
    always_comb begin
      for (int c = 0; c < CONTEXTS; c++) begin
        result_hit[p][c] = result_valid[p] & (result_context[p] == 4'(c));
      end
    end

    assign child_lookup[p] = child_valid[p] & {2{(result_depth[p] != 2'd2) & ((result_depth[p] + 2'd1) < cfg_depth_limit)}};
  end

  // Place children by the slot of their parent
  // Slot s of context c is served by port (c + s) mod 4, so each slot has at most two writers.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_place
    localparam int PORT0 = c % PORTS;
    localparam int PORT1 = (c + 1) % PORTS;
    localparam int PORT2 = (c + 2) % PORTS;
    localparam int PORT3 = (c + 3) % PORTS;

    logic hit_root;
    logic hit_slot0;
    logic from_root;

    assign hit_root = result_hit[PORT0][c] & result_root[PORT0];
    assign hit_slot0 = result_hit[PORT0][c] & ~result_root[PORT0];
    assign from_root = hit_root & child_lookup[PORT0][1];

    assign root_done[c] = hit_root;
    assign slot_done[c] = {result_hit[PORT3][c], result_hit[PORT2][c], result_hit[PORT1][c], hit_slot0};

    assign slot_write[c][0] = (hit_root | hit_slot0) & child_lookup[PORT0][0];
    assign slot_write[c][1] = hit_slot0 & child_lookup[PORT0][1];
    assign slot_write[c][2] = from_root | (result_hit[PORT2][c] & child_lookup[PORT2][0]);
    assign slot_write[c][3] = result_hit[PORT2][c] & child_lookup[PORT2][1];

    assign write_addr[c][0] = child_addr[PORT0][0];
    assign write_bank[c][0] = child_bank[PORT0][0];
    assign write_conf[c][0] = child_conf[PORT0][0];
    assign write_deep[c][0] = hit_slot0;

    assign write_addr[c][1] = child_addr[PORT0][1];
    assign write_bank[c][1] = child_bank[PORT0][1];
    assign write_conf[c][1] = child_conf[PORT0][1];
    assign write_deep[c][1] = 1'b1;

    assign write_addr[c][2] = from_root ? child_addr[PORT0][1] : child_addr[PORT2][0];
    assign write_bank[c][2] = from_root ? child_bank[PORT0][1] : child_bank[PORT2][0];
    assign write_conf[c][2] = from_root ? child_conf[PORT0][1] : child_conf[PORT2][0];
    assign write_deep[c][2] = ~from_root;

    assign write_addr[c][3] = child_addr[PORT2][1];
    assign write_bank[c][3] = child_bank[PORT2][1];
    assign write_conf[c][3] = child_conf[PORT2][1];
    assign write_deep[c][3] = 1'b1;

    assign slot_granted[c] = {grant[PORT3][c], grant[PORT2][c], grant[PORT1][c], grant[PORT0][c]};
  end

  // Track root reads
  always_ff @(posedge clk) begin
    if (reset) begin
      root_outstanding <= '0;
    end else begin
      root_outstanding <= (root_outstanding | admit) & ~root_done;
    end
  end

  // Store node payloads under per-slot clock gates
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                   slot_clk;
      logic [ADDR_WIDTH-1:0]  stored_addr;
      logic [3:0]             stored_bank;
      logic [COUNT_WIDTH-1:0] stored_conf;

      // Track the slot state
      // A grant is seen here one edge after the port registers take it; the scheduler masks it meanwhile.
      always_ff @(posedge clk) begin
        if (reset) begin
          slot_pending[c][s] <= 1'b0;
          slot_in_flight[c][s] <= 1'b0;
        end else if (slot_write[c][s]) begin
          slot_pending[c][s] <= 1'b1;
          slot_in_flight[c][s] <= 1'b0;
        end else if (slot_done[c][s]) begin
          slot_pending[c][s] <= 1'b0;
          slot_in_flight[c][s] <= 1'b0;
        end else if (slot_granted[c][s]) begin
          slot_pending[c][s] <= 1'b0;
          slot_in_flight[c][s] <= 1'b1;
        end
      end

      mpf_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_write[c][s]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored_addr <= write_addr[c][s];
        stored_bank <= write_bank[c][s];
        stored_conf <= write_conf[c][s];
      end

      assign slot_addr[c][s] = stored_addr;
      assign slot_bank[c][s] = stored_bank;
      assign slot_conf[c][s] = stored_conf;

      // Keep a depth bit only where both depths can land
      if (s % 2 == 0) begin : g_deep
        logic stored_deep;

        always_ff @(posedge slot_clk) begin
          stored_deep <= write_deep[c][s];
        end

        assign slot_deep[c][s] = stored_deep;
      end else begin : g_fixed
        assign slot_deep[c][s] = 1'b1;
      end
    end
  end

  // Present slot (p - c) mod 4 of every context to port p
  for (genvar p = 0; p < PORTS; p++) begin : g_present
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      localparam int SLOT = (p - c + CONTEXTS) % SLOTS;

      assign node_pending[p][c] = slot_pending[c][SLOT];
      assign node_addr[p][c] = slot_addr[c][SLOT];
      assign node_bank[p][c] = slot_bank[c][SLOT];
      assign node_conf[p][c] = slot_conf[c][SLOT];
      assign node_depth[p][c] = slot_deep[c][SLOT] ? 2'd2 : 2'd1;
    end
  end

  // Release a context once only depth-2 lookups are left in flight
  // Their results write no slot and arrive at least four cycles before a new tree in the same
  // context can write one, and their slots stay untouched until then.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_free[c] = ~root_outstanding[c] & ~|slot_pending[c] & ~|(slot_in_flight[c] & ~slot_deep[c]);
    end
  end

  assign idle = ~|root_outstanding & ~|slot_pending & ~|slot_in_flight;

endmodule
