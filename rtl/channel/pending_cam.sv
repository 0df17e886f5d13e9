module pending_cam #(
  parameter int PENDING_ENTRIES = adj_pkg::PENDING_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // keys in
  input  logic req_valid,
  input  logic [adj_pkg::KEY_BITS-1:0] req_key,
  input  logic [adj_pkg::SLOT_BITS-1:0] req_slot,
  output logic req_ready,

  // hits and closed runs out
  output logic join_hit,
  output logic join_valid,
  output logic [adj_pkg::NODE_BITS-1:0] join_node,
  output logic [adj_pkg::SLOT_BITS-1:0] join_first,
  output logic [adj_pkg::RUN_BITS-1:0] join_length,
  output logic [adj_pkg::NODE_BITS-1:0] join_next,
  output logic join_next_valid,

  // fills out
  output logic fill_valid,
  output logic fill_failed,
  output logic [adj_pkg::SLOT_BITS-1:0] fill_first,
  output logic [adj_pkg::RUN_BITS-1:0] fill_length,
  output logic [adj_pkg::NODE_BITS-1:0] fill_head,
  output logic fill_head_valid,
  output logic [adj_pkg::WORD_BITS-1:0] fill_data,

  // returned nodes and queue places in
  input  logic free_valid,
  input  logic [adj_pkg::NODE_BITS-1:0] free_node,
  input  logic free_place,

  // requests to the framer
  output logic issue_valid,
  input  logic issue_ready,
  output logic [adj_pkg::TAG_BITS-1:0] issue_tag,
  output logic [adj_pkg::KEY_BITS-1:0] issue_key,

  // responses from the frame check
  input  logic resp_valid,
  input  logic [adj_pkg::TAG_BITS-1:0] resp_tag,
  input  logic resp_uncorrectable,
  input  logic [adj_pkg::WORD_BITS-1:0] resp_data,

  // link state and registers
  input  logic link_hold,
  input  logic draining,
  input  logic [15:0] cfg_timeout,
  input  logic [3:0] cfg_max_reissues,
  input  logic [23:0] cfg_realign_limit,

  // counter events
  output logic stale_event,
  output logic timeout_event,
  output logic failed_event
);

  localparam int ENTRY_BITS = adj_pkg::ENTRY_BITS;
  localparam int GEN_BITS = adj_pkg::GEN_BITS;
  localparam int TAG_BITS = adj_pkg::TAG_BITS;
  localparam int KEY_BITS = adj_pkg::KEY_BITS;
  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int RUN_BITS = adj_pkg::RUN_BITS;
  localparam int NODE_BITS = adj_pkg::NODE_BITS;
  localparam int CREDIT_BITS = adj_pkg::NODE_BITS + 1;
  // the ordered queue of the channel has PENDING_ENTRIES + 8 places
  localparam int QUEUE_PLACES = PENDING_ENTRIES + 8;

  function automatic logic [PENDING_ENTRIES-1:0] lowest_one(input logic [PENDING_ENTRIES-1:0] bits);
    logic [PENDING_ENTRIES-1:0] below;
    below = bits;
    for (int step = 1; step < PENDING_ENTRIES; step = step * 2)
      below = below | (below << step);
    return bits & ~(below << 1);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [PENDING_ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < PENDING_ENTRIES; i++)
      index = index | ({ENTRY_BITS{onehot[i]}} & ENTRY_BITS'(i));
    return index;
  endfunction

  // true when count + gain + late_gain - reserve - late_spend >= 1, with above[k] meaning
  // count >= k - 1. The late terms come from the lookup and the responses of this cycle, so
  // they only choose among results prepared from the registered count.
  function automatic logic enough(input logic [CREDIT_BITS-1:0] count, input logic gain, input logic [1:0] reserve,
                                  input logic late_gain, input logic late_spend);
    logic [5:0] above;
    logic [2:0] need;
    above[0] = 1'b1;
    above[1] = 1'b1;
    for (int k = 2; k < 6; k++)
      above[k] = count >= CREDIT_BITS'(k - 1);
    need = 3'd2 + 3'(reserve) - 3'(gain);
    if (late_spend && !late_gain)
      return above[need + 3'd1];
    else if (late_spend == late_gain)
      return above[need];
    else
      return above[need - 3'd1];
  endfunction

  // lookup stage
  logic take;
  logic lookup_valid;
  logic [KEY_BITS-1:0] lookup_key;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [SLOT_BITS-1:0] slot_after;

  assign take = req_valid & req_ready;
  assign slot_after = lookup_slot + SLOT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lookup_key <= req_key;
      lookup_slot <= req_slot;
    end
  end

  // entry state
  logic [KEY_BITS-1:0] entry_key [PENDING_ENTRIES];
  logic [SLOT_BITS-1:0] entry_first [PENDING_ENTRIES];
  logic [RUN_BITS-1:0] entry_length [PENDING_ENTRIES];
  logic [SLOT_BITS-1:0] entry_next [PENDING_ENTRIES];
  logic [NODE_BITS-1:0] entry_head [PENDING_ENTRIES];
  logic [GEN_BITS-1:0] entry_generation [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0] entry_valid;
  logic [PENDING_ENTRIES-1:0] entry_marked;
  logic [PENDING_ENTRIES-1:0] entry_waiting;
  logic [PENDING_ENTRIES-1:0] entry_head_valid;
  logic [PENDING_ENTRIES-1:0] finishing;
  logic finish;
  logic freed;
  logic [ENTRY_BITS-1:0] freed_entry;

  // free entry
  // the valid and marked bits of a new entry are set one cycle late from allocated and
  // last_free, so the miss drives a single flop instead of every entry. entry_live and
  // marked_live include that pending entry.
  logic allocated;
  logic last_free_valid;
  logic [PENDING_ENTRIES-1:0] last_free;
  logic [PENDING_ENTRIES-1:0] spare_free;
  logic [PENDING_ENTRIES-1:0] free_entry;
  logic [PENDING_ENTRIES-1:0] new_entry;
  logic [PENDING_ENTRIES-1:0] entry_live;
  logic [PENDING_ENTRIES-1:0] marked_live;
  logic [PENDING_ENTRIES-1:0] write_free;

  assign new_entry = allocated ? last_free : '0;
  assign entry_live = entry_valid | new_entry;
  assign marked_live = entry_marked | new_entry;
  assign free_entry = (allocated || !last_free_valid) ? spare_free : last_free;
  assign write_free = lookup_valid ? free_entry : '0;

  // compare
  logic [PENDING_ENTRIES-1:0] match;
  logic [PENDING_ENTRIES-1:0] extend;
  logic [PENDING_ENTRIES-1:0] closing;
  logic hit;
  logic miss;
  logic close;

  always_comb begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      match[e] = lookup_valid & entry_live[e] & (entry_key[e] == lookup_key);
      extend[e] = entry_next[e] == lookup_slot;
    end
  end

  assign closing = match & ~extend;
  assign hit = |match;
  assign miss = lookup_valid & ~hit;
  assign close = |closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
      last_free_valid <= 1'b0;
      last_free <= '0;
      spare_free <= '0;
    end else begin
      allocated <= miss;
      last_free_valid <= free_entry != '0;
      last_free <= free_entry;
      spare_free <= lowest_one(~entry_live & ~free_entry);
    end
  end

  // waiter nodes
  logic [NODE_BITS-1:0] pool_node;
  logic pool_valid;

  node_pool u_node_pool (
    .clk(clk),
    .rst_n(rst_n),
    .take(close),
    .node(pool_node),
    .node_valid(pool_valid),
    .free_valid(free_valid),
    .free_node(free_node)
  );

  // issue picker, then the issue register
  // a pick is handed back while issues are stopped, so that the retry timer can still reach
  // that entry during a long link hold. A pick whose entry was freed in the cycle before is
  // dropped, which the registered freed_entry tells without a wide compare.
  logic issue_allowed;
  logic [PENDING_ENTRIES-1:0] pick_candidate;
  logic [PENDING_ENTRIES-1:0] picked;
  logic [PENDING_ENTRIES-1:0] pick_select;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic pick_valid;
  logic pick_take;
  logic pick_return;
  logic pick_live;
  logic pick_dead;
  logic issue_load;
  logic [PENDING_ENTRIES-1:0] loaded;
  logic [PENDING_ENTRIES-1:0] returned;
  logic [KEY_BITS-1:0] pick_key;
  logic [GEN_BITS-1:0] pick_generation;
  logic [GEN_BITS-1:0] generation_next;

  assign issue_allowed = ~link_hold & ~draining;
  assign pick_candidate = lowest_one(marked_live);
  assign pick_dead = freed & (freed_entry == pick_entry);
  assign pick_live = pick_valid & ~pick_dead;
  assign issue_load = pick_live & issue_allowed & (~issue_valid | issue_ready);
  assign pick_take = issue_allowed & (marked_live != '0) & (~pick_live | issue_load);
  assign pick_return = pick_live & ~issue_allowed;
  assign picked = pick_take ? pick_candidate : '0;
  assign loaded = issue_load ? pick_select : '0;
  assign returned = pick_return ? pick_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= pick_take | (pick_live & ~issue_load & ~pick_return);
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      pick_select <= pick_candidate;
      pick_entry <= encode(pick_candidate);
    end
  end

  always_comb begin
    pick_key = '0;
    pick_generation = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      pick_key = pick_key | ({KEY_BITS{pick_select[e]}} & entry_key[e]);
      pick_generation = pick_generation | ({GEN_BITS{pick_select[e]}} & entry_generation[e]);
    end
  end

  assign generation_next = pick_generation + GEN_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_load | (issue_valid & ~issue_ready);
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_key <= pick_key;
      issue_tag <= {generation_next, pick_entry};
    end
  end

  // responses
  // a reissue loaded in this cycle makes the earlier generation stale at once, so a request
  // never leaves for an entry that its own response is freeing.
  logic [ENTRY_BITS-1:0] resp_entry;
  logic [GEN_BITS-1:0] resp_generation;
  logic [PENDING_ENTRIES-1:0] resp_select;
  logic [PENDING_ENTRIES-1:0] resp_taken;
  logic [PENDING_ENTRIES-1:0] resp_retry;
  logic [PENDING_ENTRIES-1:0] resp_finish;
  logic [PENDING_ENTRIES-1:0] exhausted;
  logic [PENDING_ENTRIES-1:0] entry_retry;
  logic resp_loading;

  assign resp_entry = resp_tag[ENTRY_BITS-1:0];
  assign resp_generation = resp_tag[TAG_BITS-1:ENTRY_BITS];

  assign resp_loading = issue_load & (pick_entry == resp_entry);

  always_comb begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      resp_select[e] = resp_valid & (resp_entry == ENTRY_BITS'(e));
      resp_taken[e] = resp_select[e] & entry_valid[e] & entry_waiting[e] & ~resp_loading & (entry_generation[e] == resp_generation);
    end
  end

  assign resp_retry = resp_uncorrectable ? resp_taken & ~exhausted : '0;
  assign resp_finish = resp_uncorrectable ? resp_taken & exhausted : resp_taken;

  // retry timer
  logic timeout_valid;
  logic timeout_fail;
  logic [ENTRY_BITS-1:0] timeout_index;
  logic [PENDING_ENTRIES-1:0] timeout_entry;
  logic [PENDING_ENTRIES-1:0] timeout_select;
  logic [PENDING_ENTRIES-1:0] timer_retry;
  logic [PENDING_ENTRIES-1:0] timer_finish;

  retry_timer #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_retry_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_hold(link_hold),
    .cfg_timeout(cfg_timeout),
    .cfg_max_reissues(cfg_max_reissues),
    .cfg_realign_limit(cfg_realign_limit),
    .entry_valid(entry_live),
    .entry_start(write_free),
    .entry_issue(loaded),
    .resp_retry(resp_retry != '0),
    .resp_valid(resp_valid),
    .resp_entry(resp_entry),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .exhausted(exhausted),
    .entry_retry(entry_retry),
    .timeout_valid(timeout_valid),
    .timeout_fail(timeout_fail),
    .timeout_index(timeout_index),
    .timeout_entry(timeout_entry),
    .timeout_select(timeout_select)
  );

  assign timer_retry = (timeout_valid & ~timeout_fail) ? timeout_select : '0;
  assign timer_finish = (timeout_valid & timeout_fail) ? timeout_select : '0;
  assign finishing = resp_finish | timer_finish;
  assign finish = finishing != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      freed <= 1'b0;
    else
      freed <= finish;
  end

  always_ff @(posedge clk) begin
    freed_entry <= resp_valid ? resp_entry : timeout_index;
  end

  // per-entry updates
  // run fields, head node and generation are clock gated like the key, so their flops need
  // no hold mux. The generation gate opens in reset to let the clear through. A retry marks
  // only an entry that is not marked yet, because a mark that the picker clears in the same
  // cycle would send the request twice.
  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_entry
    logic key_clock;
    logic run_start_clock;
    logic run_end_clock;
    logic generation_clock;
    logic [KEY_BITS-1:0] key_store;
    logic [SLOT_BITS-1:0] first_store;
    logic [NODE_BITS-1:0] head_store;
    logic [SLOT_BITS-1:0] next_store;
    logic [RUN_BITS-1:0] length_store;
    logic [GEN_BITS-1:0] generation_store;

    // the key goes into the free entry on every lookup, hit or miss
    clock_gate u_cg_key (
      .clk(clk),
      .enable(write_free[e]),
      .scan_en(scan_en),
      .gclk(key_clock)
    );

    clock_gate u_cg_run_start (
      .clk(clk),
      .enable(write_free[e] | closing[e]),
      .scan_en(scan_en),
      .gclk(run_start_clock)
    );

    clock_gate u_cg_run_end (
      .clk(clk),
      .enable(write_free[e] | match[e]),
      .scan_en(scan_en),
      .gclk(run_end_clock)
    );

    clock_gate u_cg_generation (
      .clk(clk),
      .enable(loaded[e] | ~rst_n),
      .scan_en(scan_en),
      .gclk(generation_clock)
    );

    always_ff @(posedge key_clock) begin
      key_store <= lookup_key;
    end

    always_ff @(posedge run_start_clock) begin
      first_store <= lookup_slot;
      head_store <= pool_node;
    end

    always_ff @(posedge run_end_clock) begin
      next_store <= slot_after;
      length_store <= (match[e] & extend[e]) ? length_store + RUN_BITS'(1) : '0;
    end

    // generations survive freeing and only a core reset clears them
    always_ff @(posedge generation_clock) begin
      if (!rst_n)
        generation_store <= '0;
      else
        generation_store <= generation_next;
    end

    assign entry_key[e] = key_store;
    assign entry_first[e] = first_store;
    assign entry_head[e] = head_store;
    assign entry_next[e] = next_store;
    assign entry_length[e] = length_store;
    assign entry_generation[e] = generation_store;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_marked[e] <= 1'b0;
        entry_waiting[e] <= 1'b0;
        entry_head_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= entry_live[e] & ~finishing[e];
        entry_marked[e] <= ((marked_live[e] & ~picked[e]) | returned[e] | ((entry_retry[e] | timer_retry[e]) & ~marked_live[e])) & ~finishing[e];
        if (write_free[e])
          entry_waiting[e] <= 1'b0;
        else if (loaded[e])
          entry_waiting[e] <= 1'b1;
        if (write_free[e])
          entry_head_valid[e] <= 1'b0;
        else if (closing[e])
          entry_head_valid[e] <= 1'b1;
      end
    end
  end

  // join record
  logic [SLOT_BITS-1:0] hit_first;
  logic [RUN_BITS-1:0] hit_length;
  logic [NODE_BITS-1:0] hit_head;
  logic hit_head_valid;

  always_comb begin
    hit_first = '0;
    hit_length = '0;
    hit_head = '0;
    hit_head_valid = 1'b0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      hit_first = hit_first | ({SLOT_BITS{match[e]}} & entry_first[e]);
      hit_length = hit_length | ({RUN_BITS{match[e]}} & entry_length[e]);
      hit_head = hit_head | ({NODE_BITS{match[e]}} & entry_head[e]);
      hit_head_valid = hit_head_valid | (match[e] & entry_head_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_hit <= 1'b0;
      join_valid <= 1'b0;
      join_next_valid <= 1'b0;
    end else begin
      join_hit <= hit;
      join_valid <= close;
      if (lookup_valid)
        join_next_valid <= hit_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      join_node <= pool_node;
      join_first <= hit_first;
      join_length <= hit_length;
      join_next <= hit_head;
    end
  end

  // fill
  // a key that hits the finishing entry in the same cycle joins this fill, so the fill
  // carries the runs as that key leaves them.
  logic [PENDING_ENTRIES-1:0] fill_select;
  logic [SLOT_BITS-1:0] finish_first;
  logic [RUN_BITS-1:0] finish_length;
  logic [NODE_BITS-1:0] finish_head;
  logic finish_head_valid;
  logic fill_closing;
  logic fill_extending;
  logic fill_load;

  assign fill_select = resp_valid ? resp_select : timeout_entry;
  assign fill_load = resp_valid | timeout_valid;

  always_comb begin
    finish_first = '0;
    finish_length = '0;
    finish_head = '0;
    finish_head_valid = 1'b0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      finish_first = finish_first | ({SLOT_BITS{fill_select[e]}} & entry_first[e]);
      finish_length = finish_length | ({RUN_BITS{fill_select[e]}} & entry_length[e]);
      finish_head = finish_head | ({NODE_BITS{fill_select[e]}} & entry_head[e]);
      finish_head_valid = finish_head_valid | (fill_select[e] & entry_head_valid[e]);
    end
  end

  assign fill_closing = (closing & fill_select) != '0;
  assign fill_extending = (match & extend & fill_select) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_failed <= 1'b0;
      fill_head_valid <= 1'b0;
    end else begin
      fill_valid <= finish;
      if (fill_load) begin
        fill_failed <= ~resp_valid | resp_uncorrectable;
        fill_head_valid <= fill_closing | finish_head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_data <= resp_data;
      fill_head <= fill_closing ? pool_node : finish_head;
      fill_first <= fill_closing ? lookup_slot : finish_first;
      if (fill_closing)
        fill_length <= '0;
      else if (fill_extending)
        fill_length <= finish_length + RUN_BITS'(1);
      else
        fill_length <= finish_length;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_event <= 1'b0;
      timeout_event <= 1'b0;
      failed_event <= 1'b0;
    end else begin
      stale_event <= resp_valid & (resp_taken == '0);
      timeout_event <= timeout_valid & ~timeout_fail;
      failed_event <= (resp_uncorrectable & (resp_finish != '0)) | (timeout_valid & timeout_fail);
    end
  end

  // credits
  // each count takes the spends of the previous cycle to keep the lookup result out of the
  // adders. req_ready must cover the key taken in this cycle, which is looked up in the next,
  // and the key that a high req_ready lets in after it. Either may take an entry or a node,
  // and a place.
  logic closed;
  logic finished;
  logic [CREDIT_BITS-1:0] places;
  logic [CREDIT_BITS-1:0] free_entries;
  logic [CREDIT_BITS-1:0] free_nodes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      finished <= 1'b0;
      places <= CREDIT_BITS'(QUEUE_PLACES);
      free_entries <= CREDIT_BITS'(PENDING_ENTRIES);
      free_nodes <= CREDIT_BITS'(adj_pkg::NODES);
      req_ready <= 1'b0;
    end else begin
      closed <= close;
      finished <= finish;
      places <= places + CREDIT_BITS'(free_place) - CREDIT_BITS'(allocated | closed);
      free_entries <= free_entries + CREDIT_BITS'(finished) - CREDIT_BITS'(allocated);
      free_nodes <= free_nodes + CREDIT_BITS'(free_valid) - CREDIT_BITS'(closed);
      req_ready <= ~draining
                 & enough(places, free_place, {1'b0, allocated | closed} + 2'(take), 1'b0, miss | close)
                 & enough(free_entries, finished, {1'b0, allocated} + 2'(take), finish, miss)
                 & enough(free_nodes, free_valid, {1'b0, closed} + 2'(take), 1'b0, close);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(match));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(finishing));
  assert property (@(posedge clk) disable iff (!rst_n) (finishing & ~entry_live) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (finishing & loaded) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (loaded & ~entry_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) miss |-> free_entry != '0);
  assert property (@(posedge clk) disable iff (!rst_n) (free_entry & entry_live) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) close |-> pool_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (miss | close) |-> places > CREDIT_BITS'(allocated | closed));
  assert property (@(posedge clk) disable iff (!rst_n) places + CREDIT_BITS'(free_place) <= CREDIT_BITS'(QUEUE_PLACES) + CREDIT_BITS'(allocated | closed));
  assert property (@(posedge clk) disable iff (!rst_n) close |-> free_nodes > CREDIT_BITS'(closed));
  assert property (@(posedge clk) disable iff (!rst_n) free_entries + CREDIT_BITS'(finished) - CREDIT_BITS'(allocated) == CREDIT_BITS'(PENDING_ENTRIES - $countones(entry_live)));
  assert property (@(posedge clk) disable iff (!rst_n) !(resp_valid && timeout_valid && timeout_fail));

endmodule
