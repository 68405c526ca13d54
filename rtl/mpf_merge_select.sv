// Merger survivor selection

module mpf_merge_select (
  input  logic            [7:0]      cand_valid,
  input  logic            [8*34-1:0] cand_addr,
  input  logic            [8*2-1:0]  cand_depth,
  input  logic            [7:0]      hit,
  input  logic            [3:0]      slot_free,
  output logic            [7:0]      duplicate,
  output logic            [7:0]      overflow,
  output logic            [3:0]      slot_used,
  output logic [3:0]      [7:0]      insert_select
);

  logic [7:0][7:0] precedes;
  logic [7:0][7:0] same;
  logic [7:0]      shadowed;
  logic [7:0]      survive;
  logic [7:0][7:0] ahead;
  logic [7:0][4:1] ahead_count;
  logic [4:1]      survive_count;
  logic [7:0][3:0] rank;
  logic [7:0]      inserted;

  // Order candidates by depth, then port and slot
  // precedes[i][j] is set when candidate j comes before candidate i. It
  // depends on the depths alone, so it settles while the compares run.
  for (genvar i = 0; i < 8; i++) begin : g_order
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j < i) begin : g_lower
        assign precedes[i][j] = cand_depth[j*2 +: 2] <= cand_depth[i*2 +: 2];
      end else if (j > i) begin : g_higher
        assign precedes[i][j] = cand_depth[j*2 +: 2] < cand_depth[i*2 +: 2];
      end else begin : g_self
        assign precedes[i][j] = 1'b0;
      end
    end
  end

  // Compare candidates with each other
  for (genvar i = 0; i < 8; i++) begin : g_cross
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j < i) begin : g_pair
        assign same[i][j] = cand_addr[i*34 +: 34] == cand_addr[j*34 +: 34];
      end else if (j > i) begin : g_mirror
        assign same[i][j] = same[j][i];
      end else begin : g_self
        assign same[i][j] = 1'b0;
      end
    end
  end

  // Keep the first of equal candidates
  for (genvar i = 0; i < 8; i++) begin : g_survive
    assign shadowed[i] = |(precedes[i] & same[i] & cand_valid);
    assign survive[i] = cand_valid[i] & !hit[i] & !shadowed[i];
  end

  // Count survivors ahead of each candidate
  for (genvar i = 0; i < 8; i++) begin : g_rank
    assign ahead[i] = precedes[i] & survive;

    mpf_merge_count u_count (
      .bits     (ahead[i]),
      .at_least (ahead_count[i])
    );

    assign rank[i][0] = !ahead_count[i][1];
    assign rank[i][1] = ahead_count[i][1] & !ahead_count[i][2];
    assign rank[i][2] = ahead_count[i][2] & !ahead_count[i][3];
    assign rank[i][3] = ahead_count[i][3] & !ahead_count[i][4];
  end

  // Count all survivors for the slot enables
  mpf_merge_count u_total (
    .bits     (survive),
    .at_least (survive_count)
  );

  assign slot_used = survive_count & slot_free;

  // Place survivors in the free slots after the tail
  for (genvar r = 0; r < 4; r++) begin : g_slot
    for (genvar i = 0; i < 8; i++) begin : g_candidate
      assign insert_select[r][i] = survive[i] & rank[i][r] & slot_free[r];
    end
  end

  assign inserted = insert_select[0] | insert_select[1] | insert_select[2] | insert_select[3];
  assign duplicate = cand_valid & ~survive;
  assign overflow = survive & ~inserted;

endmodule
