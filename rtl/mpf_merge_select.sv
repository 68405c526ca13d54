// Merger slot selection

module mpf_merge_select (
  input  logic            [7:0]     survive,
  input  logic            [8*2-1:0] depth,
  input  logic            [3:0]     slot_free,
  output logic            [3:0]     slot_used,
  output logic [3:0]      [7:0]     insert_select,
  output logic            [7:0]     overflow
);

  logic [7:0][7:0] precedes;
  logic [7:0][7:0] ahead;
  logic [7:0][4:1] ahead_count;
  logic [4:1]      survive_count;
  logic [7:0][3:0] rank;
  logic [7:0]      inserted;

  // Order survivors by depth, then port and slot
  // precedes[i][j] is set when survivor j comes before survivor i.
  for (genvar i = 0; i < 8; i++) begin : g_order
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j < i) begin : g_lower
        assign precedes[i][j] = depth[j*2 +: 2] <= depth[i*2 +: 2];
      end else if (j > i) begin : g_higher
        assign precedes[i][j] = depth[j*2 +: 2] < depth[i*2 +: 2];
      end else begin : g_self
        assign precedes[i][j] = 1'b0;
      end
    end
  end

  // Count survivors ahead of each survivor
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
    for (genvar i = 0; i < 8; i++) begin : g_survivor
      assign insert_select[r][i] = survive[i] & rank[i][r] & slot_free[r];
    end
  end

  assign inserted = insert_select[0] | insert_select[1] | insert_select[2] | insert_select[3];
  assign overflow = survive & ~inserted;

endmodule
