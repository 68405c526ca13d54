// Pending-request merger

module mpf_merge #(
  parameter int MERGE_DEPTH = 28
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [7:0]      cand_valid,
  input  logic [8*34-1:0] cand_addr,
  input  logic [8*3-1:0]  cand_conf,
  input  logic [8*2-1:0]  cand_depth,
  output logic            pf_valid,
  input  logic            pf_ready,
  output logic [33:0]     pf_addr,
  output logic [2:0]      pf_conf,
  output logic [1:0]      pf_depth,
  output logic            ev_prefetch,
  output logic [3:0]      ev_duplicates,
  output logic [3:0]      ev_overflow
);

  localparam int WIDTH = 39;

  logic [7:0][WIDTH-1:0]             cand_record;
  logic [MERGE_DEPTH-1:0][7:0]       entry_match;
  logic [7:0]                        hit;
  logic [7:0][3:0]                   staged_match;
  logic [7:0]                        staged_hit;
  logic [7:0][7:0]                   precedes;
  logic [7:0][7:0]                   same;
  logic [7:0]                        shadowed;
  logic [7:0]                        survive;
  logic [7:0]                        duplicate;
  logic [7:0]                        staged_survive;
  logic [7:0][WIDTH-1:0]             staged_record;
  logic [8*2-1:0]                    staged_depth;
  logic [7:0]                        staged_duplicate;
  logic [MERGE_DEPTH-1:0]            head;
  logic [MERGE_DEPTH-1:0]            tail;
  logic [MERGE_DEPTH-1:0]            head_next;
  logic [MERGE_DEPTH-1:0]            tail_next;
  logic [MERGE_DEPTH-1:0][3:0]       offset;
  logic [MERGE_DEPTH-1:0]            next_in_line;
  logic [MERGE_DEPTH-1:0]            entry_write;
  logic [MERGE_DEPTH-1:0][WIDTH-1:0] entry_write_data;
  logic [MERGE_DEPTH-1:0]            entry_issue;
  logic [MERGE_DEPTH-1:0]            entry_queued;
  logic [MERGE_DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [3:0]                        slot_free;
  logic [3:0]                        slot_used;
  logic [4:0]                        insert_count;
  logic [7:0]                        overflow;
  logic [3:0][7:0]                   insert_select;
  logic [3:0][WIDTH-1:0]             insert_data;
  logic [3:0]                        tail_lane;
  logic [3:0][7:0]                   lane_select;
  logic [3:0][WIDTH-1:0]             lane_data;
  logic                              queue_more;
  logic [WIDTH-1:0]                  queue_data;
  logic [7:0]                        epoch;
  logic                              tick;
  logic                              out_valid;
  logic [WIDTH-1:0]                  out_data;
  logic                              handshake;
  logic                              load;
  logic [7:0]                        duplicate_held;
  logic [7:0]                        overflow_held;
  logic [3:0]                        duplicate_count;
  logic [3:0]                        overflow_count;

  // Pack candidate records
  for (genvar i = 0; i < 8; i++) begin : g_candidate
    assign cand_record[i] = {cand_addr[i*34 +: 34], cand_conf[i*3 +: 3], cand_depth[i*2 +: 2]};
  end

  // Decode slot positions from the pointers
  // offset[e][r] marks entry e as the r-th slot after the tail, and
  // next_in_line marks the entry after the head. Both come from flops only.
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_position
    for (genvar r = 0; r < 4; r++) begin : g_offset
      assign offset[e][r] = tail[(e + MERGE_DEPTH - r) % MERGE_DEPTH];
    end
    assign next_in_line[e] = head[(e + MERGE_DEPTH - 1) % MERGE_DEPTH];
  end

  // Find free slots after the tail
  // Queued entries are contiguous from the head, so slot r is free exactly
  // when the entry r places after the tail is not queued.
  always_comb begin
    slot_free = 4'd0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      slot_free = slot_free | (offset[e] & {4{!entry_queued[e]}});
    end
  end

  // Store the entries
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_entry
    mpf_merge_entry u_entry (
      .clk        (clk),
      .reset      (reset),
      .write      (entry_write[e]),
      .write_data (entry_write_data[e]),
      .issue      (entry_issue[e]),
      .tick       (tick),
      .cand_addr  (cand_addr),
      .match      (entry_match[e]),
      .queued     (entry_queued[e]),
      .data       (entry_data[e])
    );
  end

  // Reduce entry matches per candidate
  always_comb begin
    hit = 8'd0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      hit = hit | entry_match[e];
    end
  end

  // Compare candidates with the slots being written
  // Last cycle's survivors reach their entries only at the end of this cycle,
  // so the candidates also meet the four slot records of the insert stage. A
  // staged survivor that overflows has no slot and matches nothing, and an
  // unused slot's zero record is masked. Comparing the slot records rather
  // than the eight staged records halves the comparators, which keeps the
  // cells within the frozen outline, at the cost of inputs that settle only
  // after ranking and the slot mux.
  for (genvar i = 0; i < 8; i++) begin : g_staged
    for (genvar r = 0; r < 4; r++) begin : g_slot
      assign staged_match[i][r] = slot_used[r] & (insert_data[r][38:5] == cand_addr[i*34 +: 34]);
    end
    assign staged_hit[i] = |staged_match[i];
  end

  // Order candidates by depth, then port and slot
  // precedes[i][j] is set when candidate j comes before candidate i.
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

  // Keep the first of equal candidates that nothing holds yet
  for (genvar i = 0; i < 8; i++) begin : g_survive
    assign shadowed[i] = |(precedes[i] & same[i] & cand_valid);
    assign survive[i] = cand_valid[i] & !hit[i] & !staged_hit[i] & !shadowed[i];
  end

  assign duplicate = cand_valid & ~survive;

  // Stage the survivors with their records
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_survive <= 8'd0;
      staged_duplicate <= 8'd0;
    end else begin
      staged_survive <= survive;
      staged_duplicate <= duplicate;
    end
  end

  always_ff @(posedge clk) begin
    staged_record <= cand_record;
  end

  for (genvar i = 0; i < 8; i++) begin : g_staged_depth
    assign staged_depth[i*2 +: 2] = staged_record[i][1:0];
  end

  // Select slots for the staged survivors
  mpf_merge_select u_select (
    .survive       (staged_survive),
    .depth         (staged_depth),
    .slot_free     (slot_free),
    .slot_used     (slot_used),
    .insert_select (insert_select),
    .overflow      (overflow)
  );

  // Gather the record for each slot
  for (genvar r = 0; r < 4; r++) begin : g_insert
    always_comb begin
      insert_data[r] = '0;
      for (int i = 0; i < 8; i++) begin
        insert_data[r] = insert_data[r] | ({WIDTH{insert_select[r][i]}} & staged_record[i]);
      end
    end
  end

  // Rotate slots onto the four entry lanes
  // Slot r lands in lane (tail + r) mod 4, so each lane gathers its record
  // straight from the staged survivors and drives only every fourth entry.
  always_comb begin
    tail_lane = 4'd0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      tail_lane[e % 4] = tail_lane[e % 4] | tail[e];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    always_comb begin
      lane_select[l] = 8'd0;
      for (int r = 0; r < 4; r++) begin
        lane_select[l] = lane_select[l] | ({8{tail_lane[(l + 4 - r) % 4]}} & insert_select[r]);
      end
    end

    always_comb begin
      lane_data[l] = '0;
      for (int i = 0; i < 8; i++) begin
        lane_data[l] = lane_data[l] | ({WIDTH{lane_select[l][i]}} & staged_record[i]);
      end
    end
  end

  // Steer lanes onto entries
  // When MERGE_DEPTH is not a multiple of four, a slot that wraps past the
  // last entry leaves its lane, so entries 0 to 2 then take their slot directly.
  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_write
    if (MERGE_DEPTH % 4 != 0 && e < 3) begin : g_wrap
      always_comb begin
        entry_write_data[e] = '0;
        for (int r = 0; r < 4; r++) begin
          entry_write_data[e] = entry_write_data[e] | ({WIDTH{offset[e][r]}} & insert_data[r]);
        end
      end
    end else begin : g_direct
      assign entry_write_data[e] = lane_data[e % 4];
    end

    assign entry_write[e] = |(offset[e] & slot_used);
    assign entry_issue[e] = handshake & head[e];
  end

  // Advance the tail by the insert count
  assign insert_count[0] = !slot_used[0];
  assign insert_count[1] = slot_used[0] & !slot_used[1];
  assign insert_count[2] = slot_used[1] & !slot_used[2];
  assign insert_count[3] = slot_used[2] & !slot_used[3];
  assign insert_count[4] = slot_used[3];

  for (genvar e = 0; e < MERGE_DEPTH; e++) begin : g_tail
    always_comb begin
      tail_next[e] = 1'b0;
      for (int n = 0; n < 5; n++) begin
        tail_next[e] = tail_next[e] | (tail[(e + MERGE_DEPTH - n) % MERGE_DEPTH] & insert_count[n]);
      end
    end
  end

  // Advance the head on each handshake
  assign head_next = handshake ? {head[MERGE_DEPTH-2:0], head[MERGE_DEPTH-1]} : head;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= {{(MERGE_DEPTH-1){1'b0}}, 1'b1};
      tail <= {{(MERGE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // Read the entry behind the head
  always_comb begin
    queue_more = 1'b0;
    queue_data = '0;
    for (int e = 0; e < MERGE_DEPTH; e++) begin
      queue_more = queue_more | (next_in_line[e] & entry_queued[e]);
      queue_data = queue_data | ({WIDTH{next_in_line[e]}} & entry_data[e]);
    end
  end

  // Run the history epoch
  // The epoch starts one count back, so that every tick falls a cycle later
  // after reset, in step with the writes and handshakes of the insert stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 8'hFF;
    end else begin
      epoch <= epoch + 8'd1;
    end
  end

  assign tick = epoch == 8'hFF;

  // Load the output register
  // The output register always holds a copy of the head entry. When it is
  // empty or being taken, it loads the next queued entry, or else the first
  // staged survivor straight from the insert stage, because the latency
  // budget leaves no cycle for a register in between.
  assign handshake = out_valid & pf_ready;
  assign load = !out_valid | pf_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= queue_more | slot_used[0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= queue_more ? queue_data : insert_data[0];
    end
  end

  assign pf_valid = out_valid;
  assign pf_addr = out_data[38:5];
  assign pf_conf = out_data[4:2];
  assign pf_depth = out_data[1:0];

  // Count dropped candidates
  // Hold the drop vectors for a cycle before counting them, to keep the adders
  // off the insert path. Duplicates are staged with the survivors, so both
  // kinds reach the counters two cycles after their insert stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      duplicate_held <= 8'd0;
      overflow_held <= 8'd0;
    end else begin
      duplicate_held <= staged_duplicate;
      overflow_held <= overflow;
    end
  end

  always_comb begin
    duplicate_count = 4'd0;
    overflow_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      duplicate_count = duplicate_count + {3'd0, duplicate_held[i]};
      overflow_count = overflow_count + {3'd0, overflow_held[i]};
    end
  end

  // Register event counts
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_prefetch <= 1'b0;
      ev_duplicates <= 4'd0;
      ev_overflow <= 4'd0;
    end else begin
      ev_prefetch <= handshake;
      ev_duplicates <= duplicate_count;
      ev_overflow <= overflow_count;
    end
  end

endmodule
