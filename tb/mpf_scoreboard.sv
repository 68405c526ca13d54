// Prefetcher reference model and scoreboard
`timescale 1ns/1ps

module mpf_scoreboard;

  typedef struct {
    logic [33:0] addr;
    logic [31:0] combos;
    bit          required;
    int          trigger;
  } expect_t;

  typedef struct packed {
    logic [3:0][33:0] addr;
    logic [3:0][2:0]  count;
    logic [2:0]       number;
    logic             hit;
  } ranked_t;

  typedef struct packed {
    logic [33:0] addr;
    logic [1:0]  depth;
    logic [2:0]  conf;
  } candidate_t;

  localparam int MODE_EXACT = 0;
  localparam int MODE_LOOSE = 1;
  localparam int MODE_NONE = 2;
  localparam int MODE_FILE = 3;

  // Table
  bit          entry_valid [4096];
  bit   [17:0] entry_tag [4096];
  bit   [23:0] entry_delta [4096][4];
  bit   [2:0]  entry_count [4096][4];
  bit   [1:0]  pointer;
  longint      write_cycle [4096];
  bit          old_valid [4096];
  bit   [17:0] old_tag [4096];
  bit          previous_valid;
  bit   [33:0] previous_addr;

  // Configuration
  bit          train_enable;
  bit          lookup_enable;
  bit   [2:0]  threshold [4];
  bit   [1:0]  depth_limit;
  bit   [7:0]  train_match;
  bit   [7:0]  train_mask;
  bit   [7:0]  lookup_match;
  bit   [7:0]  lookup_mask;

  // Event counts
  longint      count_triggers;
  longint      count_train_writes;
  longint      count_lookups;
  longint      count_prefetches;
  longint      count_rejected;
  longint      count_tag_misses;
  longint      count_candidates;
  longint      misses_more;
  longint      misses_fewer;

  // Expectations
  int          mode;
  bit          permissive;
  expect_t     pool [$];
  logic [31:0] allowed [logic [33:0]];
  longint      issued_cycle [logic [33:0]];
  longint      issued_sequence [logic [33:0]];
  longint      prefetch_sequence;
  int          trigger_index;
  candidate_t  tree [$];
  int          errors;
  bit          verbose;

  function automatic void fail(input string message);
    errors++;
    $display("%0t ERROR scoreboard: %s", $time, message);
  endfunction

  // Index and bank of a line
  // These stay inlined for the same reason as the bench's line builders.
  function automatic logic [3:0] bank_of(input logic [33:0] a);
    return a[3:0] ^ a[7:4] ^ a[11:8] ^ a[15:12] ^ a[19:16] ^ a[23:20] ^ a[27:24] ^ a[31:28] ^ {2'b00, a[33:32]};
  endfunction

  function automatic int index_of(input logic [33:0] a);
    return {bank_of(a), a[11:4]};
  endfunction

  function automatic logic [33:0] add_delta(input logic [33:0] a, input logic [23:0] d);
    return a + {{10{d[23]}}, d};
  endfunction

  function automatic bit delta_in_range(input logic [33:0] d);
    return d[33:23] == 11'h000 || d[33:23] == 11'h7FF;
  endfunction

  // Reset the model
  function automatic void clear_table();
    for (int i = 0; i < 4096; i++) begin
      entry_valid[i] = 0;
      entry_tag[i] = 0;
      write_cycle[i] = -1000;
      old_valid[i] = 0;
      old_tag[i] = 0;
      for (int s = 0; s < 4; s++) begin
        entry_delta[i][s] = 0;
        entry_count[i][s] = 0;
      end
    end
    previous_valid = 0;
    previous_addr = 0;
  endfunction

  function automatic void clear_counts();
    count_triggers = 0;
    count_train_writes = 0;
    count_lookups = 0;
    count_prefetches = 0;
    count_rejected = 0;
    count_tag_misses = 0;
    count_candidates = 0;
    misses_more = 0;
    misses_fewer = 0;
  endfunction

  function automatic void core_reset();
    clear_table();
    clear_counts();
    pointer = 0;
    pool.delete();
    issued_cycle.delete();
    issued_sequence.delete();
    trigger_index = 0;
  endfunction

  function automatic void set_config(input logic [31:0] control, input logic [31:0] thresholds,
                                     input logic [31:0] limit, input logic [31:0] train_source,
                                     input logic [31:0] lookup_source);
    train_enable = control[0];
    lookup_enable = control[1];
    threshold[0] = 0;
    threshold[1] = thresholds[2:0];
    threshold[2] = thresholds[6:4];
    threshold[3] = thresholds[10:8];
    depth_limit = limit[1:0];
    train_match = train_source[7:0];
    train_mask = train_source[15:8];
    lookup_match = lookup_source[7:0];
    lookup_mask = lookup_source[15:8];
  endfunction

  initial begin
    errors = 0;
    verbose = $test$plusargs("verbose");
    mode = MODE_NONE;
    permissive = 0;
    prefetch_sequence = 0;
    allowed.delete();
    core_reset();
    set_config(32'h3, 32'h111, 32'h3, 32'h0, 32'h0);
  end

  // Rank one entry
  function automatic ranked_t rank(input logic [33:0] node);
    ranked_t result;
    int i;
    int n;
    bit taken [4];
    result = '0;
    i = index_of(node);
    result.hit = entry_valid[i] && entry_tag[i] == node[29:12];
    if (!result.hit) begin
      return result;
    end
    n = 0;
    for (int s = 0; s < 4; s++) begin
      taken[s] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      int best;
      best = -1;
      for (int s = 0; s < 4; s++) begin
        if (!taken[s] && entry_count[i][s] != 0 && (best < 0 || entry_count[i][s] > entry_count[i][best])) begin
          best = s;
        end
      end
      if (best >= 0) begin
        taken[best] = 1;
        result.addr[n] = add_delta(node, entry_delta[i][best]);
        result.count[n] = entry_count[i][best];
        n++;
      end
    end
    result.number = n[2:0];
    return result;
  endfunction

  // Count the tag check of one table read
  // A read within a few cycles of a training write to the same entry may see
  // the old entry, so the miss count is kept as a range.
  function automatic void count_read(input logic [33:0] node, input longint now);
    int i;
    bit hit_now;
    bit hit_before;
    i = index_of(node);
    hit_now = entry_valid[i] && entry_tag[i] == node[29:12];
    if (!hit_now) begin
      count_tag_misses++;
    end
    if (now - write_cycle[i] < 24) begin
      hit_before = old_valid[i] && old_tag[i] == node[29:12];
      if (hit_now && !hit_before) begin
        misses_more++;
      end else if (!hit_now && hit_before) begin
        misses_fewer++;
      end
    end
  endfunction

  function automatic logic [2:0] min3(input logic [2:0] a, input logic [2:0] b);
    return a < b ? a : b;
  endfunction

  // Decide whether a candidate issues
  function automatic bit eligible(input int depth, input logic [2:0] conf);
    if (permissive) begin
      return 1;
    end
    return depth <= depth_limit && conf >= threshold[depth];
  endfunction

  function automatic bit expands(input int depth);
    if (permissive) begin
      return depth < 3;
    end
    return depth + 1 <= depth_limit && depth < 3;
  endfunction

  // Expand a tree into the candidate list
  function automatic void expand(input logic [33:0] t, input longint now);
    ranked_t r0;
    ranked_t r1;
    ranked_t r2;
    tree.delete();
    r0 = rank(t);
    count_lookups++;
    count_read(t, now);
    for (int a = 0; a < 2 && a < r0.number; a++) begin
      logic [2:0] c1;
      c1 = r0.count[a];
      if (!eligible(1, c1)) begin
        continue;
      end
      tree.push_back('{r0.addr[a], 2'd1, c1});
      if (!expands(1)) begin
        continue;
      end
      r1 = rank(r0.addr[a]);
      count_lookups++;
      count_read(r0.addr[a], now);
      for (int b = 0; b < 2 && b < r1.number; b++) begin
        logic [2:0] c2;
        c2 = min3(c1, r1.count[b]);
        if (!eligible(2, c2)) begin
          continue;
        end
        tree.push_back('{r1.addr[b], 2'd2, c2});
        if (!expands(2)) begin
          continue;
        end
        r2 = rank(r1.addr[b]);
        count_lookups++;
        count_read(r1.addr[b], now);
        if (r2.number != 0) begin
          logic [2:0] c3;
          c3 = min3(c2, r2.count[0]);
          if (eligible(3, c3)) begin
            tree.push_back('{r2.addr[0], 2'd3, c3});
          end
        end
      end
    end
    count_candidates += tree.size();
  endfunction

  // Train the previous line's entry
  function automatic void train(input logic [33:0] a, input longint now);
    logic [33:0] difference;
    logic [23:0] d;
    int i;
    int match;
    int lowest;
    if (previous_valid) begin
      difference = a - previous_addr;
      if (difference == 0 || !delta_in_range(difference)) begin
        count_rejected++;
      end else begin
        d = difference[23:0];
        i = index_of(previous_addr);
        count_train_writes++;
        write_cycle[i] = now;
        old_valid[i] = entry_valid[i];
        old_tag[i] = entry_tag[i];
        if (!entry_valid[i] || entry_tag[i] != previous_addr[29:12]) begin
          entry_valid[i] = 1;
          entry_tag[i] = previous_addr[29:12];
          for (int s = 0; s < 4; s++) begin
            entry_delta[i][s] = 0;
            entry_count[i][s] = 0;
          end
          entry_delta[i][0] = d;
          entry_count[i][0] = 1;
        end else begin
          match = -1;
          for (int s = 0; s < 4; s++) begin
            if (entry_count[i][s] != 0 && entry_delta[i][s] == d) begin
              match = s;
            end
          end
          if (match >= 0) begin
            if (entry_count[i][match] == 7) begin
              for (int s = 0; s < 4; s++) begin
                entry_count[i][s] = entry_count[i][s] >> 1;
              end
            end
            entry_count[i][match] = entry_count[i][match] + 1;
          end else begin
            lowest = 7;
            for (int s = 0; s < 4; s++) begin
              if (entry_count[i][s] < lowest) begin
                lowest = entry_count[i][s];
              end
            end
            for (int k = 0; k < 4; k++) begin
              int s;
              s = (pointer + k) % 4;
              if (entry_count[i][s] == lowest) begin
                entry_delta[i][s] = d;
                entry_count[i][s] = 1;
                pointer = 2'(s + 1);
                break;
              end
            end
          end
        end
      end
    end
    previous_valid = 1;
    previous_addr = a;
  endfunction

  // Find an outstanding expectation
  function automatic int find(input logic [33:0] a);
    for (int i = 0; i < pool.size(); i++) begin
      if (pool[i].addr == a) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Add one expected prefetch, merging with an outstanding one
  // A line that is still pending or in history when its candidate reaches the
  // merger is dropped, so a line issued less than 196 cycles before the trigger
  // is not expected, and one issued 196 to 512 cycles before may go either way.
  function automatic void expect_line(input logic [33:0] a, input logic [31:0] combos, input longint now);
    int k;
    bit required;
    longint age;
    longint inserts;
    k = find(a);
    if (k >= 0) begin
      pool[k].combos |= combos;
      return;
    end
    required = 1;
    if (issued_cycle.exists(a)) begin
      age = now - issued_cycle[a];
      inserts = prefetch_sequence - issued_sequence[a] + pool.size();
      if (age < 196 && inserts < 20) begin
        return;
      end
      if (age <= 520) begin
        required = 0;
      end
    end
    pool.push_back('{a, combos, required, trigger_index});
  endfunction

  // Take one accepted trigger
  function automatic void on_trigger(input logic [33:0] a, input logic [7:0] source, input longint now);
    bit train_pass;
    bit lookup_pass;
    logic [33:0] line [$];
    logic [1:0]  depth [$];
    logic [31:0] combos [$];
    train_pass = train_enable && ((source & train_mask) == (train_match & train_mask));
    lookup_pass = lookup_enable && ((source & lookup_mask) == (lookup_match & lookup_mask)) && depth_limit != 0;
    count_triggers++;
    if (lookup_pass) begin
      expand(a, now);
    end else begin
      tree.delete();
      if (train_pass) begin
        count_read(a, now);
      end
    end

    // Merge copies within the tree, keeping the lowest depth
    foreach (tree[n]) begin
      int k;
      k = -1;
      foreach (line[m]) begin
        if (line[m] == tree[n].addr) begin
          k = m;
        end
      end
      if (k < 0) begin
        line.push_back(tree[n].addr);
        depth.push_back(tree[n].depth);
        combos.push_back(32'h1 << {tree[n].depth, tree[n].conf});
      end else if (tree[n].depth == depth[k]) begin
        combos[k] |= 32'h1 << {tree[n].depth, tree[n].conf};
      end else if (tree[n].depth < depth[k]) begin
        depth[k] = tree[n].depth;
        combos[k] = 32'h1 << {tree[n].depth, tree[n].conf};
      end
    end

    if (verbose) begin
      $display("%0t model: trigger %0d line 0x%09h source 0x%02h train %0d lookup %0d candidates %0d", $time, trigger_index, a, source, train_pass, lookup_pass, tree.size());
      foreach (tree[n]) begin
        $display("    candidate 0x%09h depth %0d conf %0d", tree[n].addr, tree[n].depth, tree[n].conf);
      end
    end

    // Record what may come out
    foreach (line[m]) begin
      if (mode == MODE_EXACT) begin
        expect_line(line[m], combos[m], now);
      end else if (mode == MODE_LOOSE) begin
        if (allowed.exists(line[m])) begin
          allowed[line[m]] |= combos[m];
        end else begin
          allowed[line[m]] = combos[m];
        end
      end
    end
    if (train_pass) begin
      train(a, now);
    end
    trigger_index++;
  endfunction

  // Take one prefetch handshake
  function automatic void on_prefetch(input logic [33:0] a, input logic [2:0] conf, input logic [1:0] depth, input longint now);
    int k;
    logic [31:0] bit_of;
    bit_of = 32'h1 << {depth, conf};
    prefetch_sequence++;
    count_prefetches++;
    issued_cycle[a] = now;
    issued_sequence[a] = prefetch_sequence;
    if (depth == 0 || conf == 0) begin
      fail($sformatf("prefetch 0x%09h with depth %0d conf %0d", a, depth, conf));
    end
    if (mode == MODE_LOOSE) begin
      if (!allowed.exists(a)) begin
        fail($sformatf("prefetch 0x%09h depth %0d conf %0d is no candidate of any tree", a, depth, conf));
      end else if ((allowed[a] & bit_of) == 0) begin
        fail($sformatf("prefetch 0x%09h has depth %0d conf %0d, allowed set 0x%08h", a, depth, conf, allowed[a]));
      end
      return;
    end
    k = find(a);
    if (k < 0) begin
      fail($sformatf("unexpected prefetch 0x%09h depth %0d conf %0d", a, depth, conf));
    end else if ((pool[k].combos & bit_of) == 0) begin
      fail($sformatf("prefetch 0x%09h of trigger %0d has depth %0d conf %0d, expected set 0x%08h", a, pool[k].trigger, depth, conf, pool[k].combos));
      pool.delete(k);
    end else begin
      pool.delete(k);
    end
  endfunction

  // Add an expectation read from a case file
  function automatic void expect_exact(input logic [33:0] a, input logic [2:0] conf, input logic [1:0] depth, input int trigger);
    pool.push_back('{a, 32'h1 << {depth, conf}, 1'b1, trigger});
  endfunction

  // Allow a line in loose mode
  function automatic void allow(input logic [33:0] a, input logic [31:0] combos);
    if (allowed.exists(a)) begin
      allowed[a] |= combos;
    end else begin
      allowed[a] = combos;
    end
  endfunction

  // Check that every required prefetch came out
  function automatic int check_drained(input string where);
    int missing;
    missing = 0;
    foreach (pool[k]) begin
      if (pool[k].required) begin
        missing++;
        fail($sformatf("%s: prefetch 0x%09h of trigger %0d (set 0x%08h) never came", where, pool[k].addr, pool[k].trigger, pool[k].combos));
      end
    end
    pool.delete();
    return missing;
  endfunction

  // Count what can still come out
  function automatic int outstanding();
    int n;
    n = 0;
    foreach (pool[k]) begin
      if (pool[k].required) begin
        n++;
      end
    end
    return n;
  endfunction

endmodule
