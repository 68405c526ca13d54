// Table update and clear

module mpf_update
  import mpf_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic [PORTS-1:0]                   train_read_issued,
  input  logic [PORTS-1:0][ADDR_WIDTH-1:0]   train_read_addr,
  input  logic [PORTS-1:0]                   train_read_valid,
  input  logic [PORTS-1:0][ENTRY_WIDTH-1:0]  train_read_entry,

  input  logic                               clear_request,
  input  logic                               engine_idle,
  output logic                               clear_busy,

  output logic                               write_next_valid,
  output logic [3:0]                         write_next_bank,

  output logic [BANKS-1:0]                   write_select,
  output logic [ROW_WIDTH-1:0]               write_row,
  output logic [ENTRY_WIDTH-1:0]             write_data,

  output logic                               ev_train_write,
  output logic                               ev_delta_rejected
);

  logic                    issued;
  logic [ADDR_WIDTH-1:0]   issued_addr;
  logic [ADDR_WIDTH-1:0]   difference;
  logic                    difference_ok;

  logic                    have_previous;
  logic [ADDR_WIDTH-1:0]   previous_addr;

  logic                    pair_valid;
  logic [ADDR_WIDTH-1:0]   pair_addr;
  logic [DELTA_WIDTH-1:0]  pair_delta;
  logic                    pair_delta_ok;
  logic                    pair_has_previous;
  logic                    pair_write;
  logic [3:0]              pair_bank;

  logic [ENTRY_WIDTH-1:0]  incoming;
  logic                    do_write;

  logic [ENTRY_WIDTH-1:0]  held_entry;
  logic [ADDR_WIDTH-1:0]   held_addr;
  logic [3:0]              held_bank;
  logic                    held_clk;

  logic                    written_valid;
  logic [3:0]              written_bank;
  logic [ROW_WIDTH-1:0]    written_row;
  logic                    history_valid;
  logic [3:0]              history_bank;
  logic [ROW_WIDTH-1:0]    history_row;
  logic [ENTRY_WIDTH-1:0]  history_data;
  logic                    write_clk;

  logic                    tag_hit;
  logic [SUCCESSORS-1:0][COUNT_WIDTH-1:0] count;
  logic [SUCCESSORS-1:0][DELTA_WIDTH-1:0] delta;
  logic [SUCCESSORS-1:0]   match;
  logic                    any_match;
  logic                    saturated;
  logic [SUCCESSORS-1:0]   weakest;
  logic [SUCCESSORS-1:0]   weakest_rotated;
  logic [SUCCESSORS-1:0]   replace_rotated;
  logic [SUCCESSORS-1:0]   replace;
  logic [1:0]              replace_index;
  logic [1:0]              round_robin;
  logic [SUCCESSORS-1:0][COUNT_WIDTH-1:0] new_count;
  logic [SUCCESSORS-1:0][DELTA_WIDTH-1:0] new_delta;
  logic [ENTRY_WIDTH-1:0]  new_entry;

  logic                    own_hit;
  logic                    written_hit;
  logic                    history_hit;
  logic [ENTRY_WIDTH-1:0]  held_next;

  logic                    clear_pending;
  logic                    clear_active;
  logic                    clear_start;
  logic                    write_load;

  // Pair each training read with the previous one
  assign issued = |train_read_issued;

  always_comb begin
    issued_addr = '0;
    for (int p = 0; p < PORTS; p++) begin
      issued_addr = issued_addr | ({ADDR_WIDTH{train_read_issued[p]}} & train_read_addr[p]);
    end
  end

  assign difference = issued_addr - previous_addr;
  assign difference_ok = (difference != '0) & ((&difference[ADDR_WIDTH-1:DELTA_WIDTH-1]) | ~|difference[ADDR_WIDTH-1:DELTA_WIDTH-1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      have_previous <= 1'b0;
      pair_valid <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      pair_valid <= issued;
      pair_write <= issued & have_previous & difference_ok;
      if (clear_start) begin
        have_previous <= 1'b0;
      end else if (issued) begin
        have_previous <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      previous_addr <= issued_addr;
    end
    pair_addr <= issued_addr;
    pair_delta <= difference[DELTA_WIDTH-1:0];
    pair_delta_ok <= difference_ok;
    pair_has_previous <= have_previous;
    pair_bank <= bank_hash(issued_addr);
  end

  // Take the returned entry of the new trigger
  always_comb begin
    incoming = '0;
    for (int p = 0; p < PORTS; p++) begin
      incoming = incoming | ({ENTRY_WIDTH{train_read_valid[p]}} & train_read_entry[p]);
    end
  end

  // The write decision is registered in the pair stage, equal to pair_valid & pair_has_previous &
  // pair_delta_ok. It masks the written bank for every pending node of the scheduler, and the AND
  // of the three registers ahead of that fan-out was the worst setup path after routing (run 5).
  assign do_write = pair_write;
  assign write_next_valid = do_write;
  assign write_next_bank = held_bank;

  // Split the held entry
  assign tag_hit = held_entry[ENTRY_VALID] & (held_entry[ENTRY_TAG_HIGH:ENTRY_TAG_LOW] == addr_tag(held_addr));

  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      delta[i] = held_entry[ENTRY_SUCCESSOR_HIGH - SUCCESSOR_WIDTH*i -: DELTA_WIDTH];
      count[i] = held_entry[ENTRY_SUCCESSOR_HIGH - SUCCESSOR_WIDTH*i - DELTA_WIDTH -: COUNT_WIDTH];
      match[i] = (count[i] != '0) & (delta[i] == pair_delta);
    end
  end

  assign any_match = |match;

  always_comb begin
    saturated = 1'b0;
    for (int i = 0; i < SUCCESSORS; i++) begin
      saturated = saturated | (match[i] & (count[i] == COUNT_MAX));
    end
  end

  // Find the weakest successors and take the first at or after the pointer
  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      weakest[i] = 1'b1;
      for (int j = 0; j < SUCCESSORS; j++) begin
        weakest[i] = weakest[i] & (count[i] <= count[j]);
      end
    end
  end

  assign weakest_rotated = SUCCESSORS'({weakest, weakest} >> round_robin);
  assign replace_rotated = weakest_rotated & ~(weakest_rotated - SUCCESSORS'(1));
  assign replace = SUCCESSORS'({replace_rotated, replace_rotated} >> (SUCCESSORS - 32'(round_robin)));

  always_comb begin
    replace_index = 2'd0;
    for (int i = 0; i < SUCCESSORS; i++) begin
      if (replace[i]) begin
        replace_index = 2'(i);
      end
    end
  end

  // Build the new entry
  always_comb begin
    for (int i = 0; i < SUCCESSORS; i++) begin
      new_delta[i] = delta[i];
      new_count[i] = count[i];
      if (!tag_hit) begin
        new_delta[i] = (i == 0) ? pair_delta : '0;
        new_count[i] = (i == 0) ? COUNT_WIDTH'(1) : '0;
      end else if (any_match) begin
        new_count[i] = (saturated ? (count[i] >> 1) : count[i]) + COUNT_WIDTH'(match[i]);
      end else if (replace[i]) begin
        new_delta[i] = pair_delta;
        new_count[i] = COUNT_WIDTH'(1);
      end
    end
  end

  always_comb begin
    new_entry = '0;
    new_entry[ENTRY_VALID] = 1'b1;
    new_entry[ENTRY_TAG_HIGH:ENTRY_TAG_LOW] = addr_tag(held_addr);
    for (int i = 0; i < SUCCESSORS; i++) begin
      new_entry[ENTRY_SUCCESSOR_HIGH - SUCCESSOR_WIDTH*i -: SUCCESSOR_WIDTH] = {new_delta[i], new_count[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= 2'd0;
    end else if (do_write & tag_hit & ~any_match) begin
      round_robin <= replace_index + 2'd1;
    end
  end

  // Forward later writes into the incoming entry
  // The read was taken up to two writes before this one, so both are compared.
  assign own_hit = do_write & (held_bank == pair_bank) & (addr_row(held_addr) == addr_row(pair_addr));
  assign written_hit = written_valid & (written_bank == pair_bank) & (written_row == addr_row(pair_addr));
  assign history_hit = history_valid & (history_bank == pair_bank) & (history_row == addr_row(pair_addr));

  always_comb begin
    if (own_hit) begin
      held_next = new_entry;
    end else if (written_hit) begin
      held_next = write_data;
    end else if (history_hit) begin
      held_next = history_data;
    end else begin
      held_next = incoming;
    end
  end

  // Hold the entry of the previous trigger
  mpf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry <= held_next;
    held_addr <= pair_addr;
    held_bank <= pair_bank;
  end

  // Load the write data and keep the one before it
  assign write_load = do_write | clear_start | reset;

  mpf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset | clear_start) begin
      write_data <= '0;
    end else begin
      write_data <= new_entry;
      written_bank <= held_bank;
      written_row <= addr_row(held_addr);
      history_data <= write_data;
      history_bank <= written_bank;
      history_row <= written_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear_start) begin
      written_valid <= 1'b0;
      history_valid <= 1'b0;
    end else if (do_write) begin
      written_valid <= 1'b1;
      history_valid <= written_valid;
    end
  end

  // Run the table clear after reset and on request
  assign clear_start = clear_pending & ~clear_active & engine_idle & ~|write_select;
  assign clear_busy = clear_pending | clear_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b1;
      write_select <= '1;
      write_row <= '0;
    end else begin
      // A request that meets a running clear, or the edge at which one
      // starts, is merged into it: no trigger has been admitted in between.
      if (clear_request & ~clear_active & ~clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_start) begin
        clear_pending <= 1'b0;
      end

      if (clear_start) begin
        clear_active <= 1'b1;
        write_select <= '1;
        write_row <= '0;
      end else if (clear_active) begin
        write_row <= write_row + ROW_WIDTH'(1);
        if (write_row == '1) begin
          clear_active <= 1'b0;
          write_select <= '0;
        end
      end else if (do_write) begin
        write_select <= BANKS'(1) << held_bank;
        write_row <= addr_row(held_addr);
      end else begin
        write_select <= '0;
      end
    end
  end

  assign ev_train_write = |write_select & ~clear_active;
  assign ev_delta_rejected = pair_valid & pair_has_previous & ~pair_delta_ok;

endmodule
