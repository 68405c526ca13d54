// Trigger input and tree admission

module mpf_trigger_in
  import mpf_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  trig_valid,
  output logic                  trig_ready,
  input  logic [ADDR_WIDTH-1:0] trig_addr,
  input  logic [7:0]            trig_src,

  input  logic                  cfg_configured,
  input  logic                  cfg_train_enable,
  input  logic                  cfg_lookup_enable,
  input  logic [1:0]            cfg_depth_limit,
  input  logic [7:0]            cfg_train_match,
  input  logic [7:0]            cfg_train_mask,
  input  logic [7:0]            cfg_lookup_match,
  input  logic [7:0]            cfg_lookup_mask,
  input  logic                  clear_busy,

  input  logic [CONTEXTS-1:0]   context_free,
  output logic [CONTEXTS-1:0]   admit,

  output logic                  head_valid,
  output logic [ADDR_WIDTH-1:0] head_addr,
  output logic [3:0]            head_bank,
  output logic [3:0]            head_context,
  output logic                  head_train,
  output logic                  head_lookup,
  input  logic                  head_pop,

  output logic                  idle,
  output logic                  ev_trigger
);

  localparam int COUNT_WIDTH_QUEUE = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = ADDR_WIDTH + 4 + 4 + 2;

  logic                  input_valid;
  logic [ADDR_WIDTH-1:0] input_addr;
  logic [7:0]            input_src;
  logic                  ready_q;

  logic                  train_pass;
  logic                  lookup_pass;
  logic                  needs_context;
  logic [3:0]            input_bank;

  logic [3:0]            alloc_pointer;
  logic [CONTEXTS-1:0]   free_rotated;
  logic [CONTEXTS-1:0]   pick_rotated;
  logic [CONTEXTS-1:0]   pick;
  logic [3:0]            pick_index;
  logic                  push;

  logic [ENTRY_BITS-1:0]        queue [QUEUE_DEPTH];
  logic [COUNT_WIDTH_QUEUE-1:0] queue_count;
  logic [COUNT_WIDTH_QUEUE-1:0] queue_count_next;
  logic [ENTRY_BITS-1:0]        push_entry;

  logic [4:0]            free_count;
  logic                  handshake;
  logic                  ready_next;

  // Capture the trigger on its handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      input_addr <= trig_addr;
      input_src <= trig_src;
    end
  end

  assign trig_ready = ready_q;
  assign ev_trigger = input_valid;

  // Apply the source filters
  assign train_pass = cfg_train_enable & ((input_src & cfg_train_mask) == (cfg_train_match & cfg_train_mask));
  assign lookup_pass = cfg_lookup_enable & ((input_src & cfg_lookup_mask) == (cfg_lookup_match & cfg_lookup_mask)) & (cfg_depth_limit != 2'd0);
  assign needs_context = input_valid & (train_pass | lookup_pass);
  assign input_bank = bank_hash(input_addr);

  // Pick the first free context at or after the pointer
  assign free_rotated = CONTEXTS'({context_free, context_free} >> alloc_pointer);
  assign pick_rotated = free_rotated & ~(free_rotated - CONTEXTS'(1));
  assign pick = CONTEXTS'({pick_rotated, pick_rotated} >> (CONTEXTS - 32'(alloc_pointer)));

  always_comb begin
    pick_index = 4'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pick[c]) begin
        pick_index = 4'(c);
      end
    end
  end

  assign push = needs_context;
  assign admit = push ? pick : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= 4'd0;
    end else if (push) begin
      alloc_pointer <= pick_index + 4'd1;
    end
  end

  // Queue level-1 reads in trigger order with the head at entry 0
  assign push_entry = {input_addr, input_bank, pick_index, train_pass, lookup_pass};
  assign queue_count_next = queue_count + COUNT_WIDTH_QUEUE'(push) - COUNT_WIDTH_QUEUE'(head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push & (32'(queue_count_next) == i + 1)) begin
        queue[i] <= push_entry;
      end else if (head_pop & (i < QUEUE_DEPTH - 1)) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  assign head_valid = queue_count != '0;
  assign {head_addr, head_bank, head_context, head_train, head_lookup} = queue[0];

  // Promise space for a trigger taken at the next edge
  always_comb begin
    free_count = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      free_count = free_count + 5'(context_free[c]);
    end
  end

  assign handshake = trig_valid & ready_q;
  assign ready_next = cfg_configured
                    & ~clear_busy
                    & (free_count >= 5'd1 + 5'(input_valid) + 5'(handshake))
                    & (32'(queue_count) + 32'(input_valid) + 32'(handshake) < QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Idle: no trigger held or queued, and none can be taken at the next edge.
  // trig_ready is a register, so it is still high in the cycle after a clear
  // request; a trigger taken at that edge is admitted before the clear starts.
  assign idle = ~input_valid & (queue_count == '0) & ~ready_q;

endmodule
