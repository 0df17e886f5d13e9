`timescale 1ns/1ps
module adj_channel_tb;
  import ref_model::*;

  localparam int ENTRIES = 40;
  localparam int PLACES = ENTRIES + 8;
  localparam longint PERIOD_FS = 709000;

  // keys offered in the place test, and the cycles that req_ready must then stay low
  localparam int PLACE_KEYS = 300;
  localparam int QUIET_CYCLES = 5000;

  // the sign-off workload's window: two hold times of warm-up, then ten
  localparam int WARM_UP_CYCLES = 700;
  localparam int WINDOW_CYCLES = 3100;

  // The top raises free_place four cycles after fill_valid: its boundary register, the queue
  // write, the head register and the free_place register. This holds for a fill of one packet and
  // an idle walk, which is all that distinct keys give.
  localparam int PLACE_RETURN_CYCLES = 4;

  localparam int KEYS_ALTERNATING = 1;
  localparam int KEYS_DISTINCT = 2;

  // ports

  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [adj_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_in;
  logic [adj_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out;
  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;
  logic [3:0][31:0] rx_data;
  logic tx_clk;
  logic tx_rst_n;
  logic [3:0][31:0] tx_data;

  logic req_valid;
  logic [63:0] req_key;
  logic [9:0] req_slot;
  logic req_ready;
  logic join_hit;
  logic join_valid;
  logic [7:0] join_node;
  logic [9:0] join_first;
  logic [9:0] join_length;
  logic [7:0] join_next;
  logic join_next_valid;
  logic fill_valid;
  logic fill_failed;
  logic [9:0] fill_first;
  logic [9:0] fill_length;
  logic [7:0] fill_head;
  logic fill_head_valid;
  logic [127:0] fill_data;
  logic free_valid;
  logic [7:0] free_node;
  logic free_place;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic [31:0] cfg_rdata;

  far_knobs_t knobs;
  far_stats_t stats;

  far_end #(
    .CHANNEL (0),
    .TRACE   (1'b1)
  ) u_far_end (
    .knobs   (knobs),
    .stats   (stats),
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .tx_clk  (tx_clk),
    .tx_data (tx_data)
  );

  adj_channel #(
    .PENDING_ENTRIES (ENTRIES)
  ) dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_clk0         (rx_clk[0]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_data0        (rx_data[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_data1        (rx_data[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_data2        (rx_data[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_data3        (rx_data[3]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_data0        (tx_data[0]),
    .tx_data1        (tx_data[1]),
    .tx_data2        (tx_data[2]),
    .tx_data3        (tx_data[3]),
    .req_valid       (req_valid),
    .req_key         (req_key),
    .req_slot        (req_slot),
    .req_ready       (req_ready),
    .join_hit        (join_hit),
    .join_valid      (join_valid),
    .join_node       (join_node),
    .join_first      (join_first),
    .join_length     (join_length),
    .join_next       (join_next),
    .join_next_valid (join_next_valid),
    .fill_valid      (fill_valid),
    .fill_failed     (fill_failed),
    .fill_first      (fill_first),
    .fill_length     (fill_length),
    .fill_head       (fill_head),
    .fill_head_valid (fill_head_valid),
    .fill_data       (fill_data),
    .free_valid      (free_valid),
    .free_node       (free_node),
    .free_place      (free_place),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata)
  );

  // bench state

  random_source random;
  string test;
  int seed;
  real interval_bound;
  real turn_bound;
  longint cycle;
  int failures;

  int key_mode;
  int keys_left;
  bit offering;
  bit returns_on;
  logic [63:0] key_a;
  logic [63:0] key_b;
  int keys_made;
  logic [63:0] offered_key;
  logic [9:0] offered_slot;
  bit ready_before;

  int taken;
  longint last_taken_cycle;
  int hits;
  int joins;
  int fills;
  int ready_cycles;
  int ready_at_take;
  longint window_start;
  int window_fills;
  longint busy_sum;
  longint window_fill_cycles [$];
  longint free_cycles [$];
  longint reuse_sum;
  int reuses;
  logic [63:0] slot_key [1024];
  bit slot_live [1024];
  longint taken_ps [logic [63:0]];
  longint fill_ps [logic [63:0]];
  longint fill_cycle [logic [63:0]];
  longint place_due [$];

  // clock

  initial begin
    longint ideal_fs;
    longint previous_ps;
    longint next_ps;
    bit high_half;
    core_clk = 1'b0;
    cycle = 0;
    high_half = 1'b0;
    ideal_fs = 0;
    #(3ps);
    forever begin
      previous_ps = (ideal_fs + 500) / 1000;
      ideal_fs += high_half ? PERIOD_FS - PERIOD_FS / 2 : PERIOD_FS / 2;
      next_ps = (ideal_fs + 500) / 1000;
      #((next_ps - previous_ps) * 1ps);
      if (!high_half) cycle++;
      core_clk = ~core_clk;
      high_half = ~high_half;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endfunction

  // keys

  function automatic logic [63:0] channel_key(longint unsigned number);
    logic [63:0] key;
    key = {32'(number), 32'(mix64(number ^ (longint'(seed) << 40)))};
    return steer_key(key, 0, '0);
  endfunction

  function automatic void next_key();
    if (key_mode == KEYS_ALTERNATING) begin
      offered_key = keys_made % 2 == 0 ? key_a : key_b;
    end else begin
      offered_key = channel_key(longint'(keys_made) + 16);
    end
    offered_slot = 10'(keys_made);
    keys_made++;
    if (keys_left > 0) keys_left--;
  endfunction

  // The bench samples and drives the ports at the falling edge, half a cycle from the partition's
  // clock, whose mux output would otherwise race the bench's own edge. A key is taken at the rising
  // edge when req_ready was already high at the falling edge before it.
  always @(negedge core_clk) begin : ports
    logic [63:0] key;
    longint edge_ps;
    edge_ps = now_ps() - PERIOD_FS / 2000;

    // keys
    if (offering && ready_before) begin
      taken++;
      ready_at_take = ready_cycles;
      last_taken_cycle = cycle;
      if (slot_live[offered_slot]) fail($sformatf("slot %0d offered again before its fill", offered_slot));
      slot_key[offered_slot] = offered_key;
      slot_live[offered_slot] = key_mode == KEYS_DISTINCT;
      taken_ps[offered_key] = edge_ps;
      if (free_cycles.size() > 0) begin
        if (cycle > window_start && cycle <= window_start + WINDOW_CYCLES) begin
          reuse_sum += cycle - free_cycles[0];
          reuses++;
        end
        void'(free_cycles.pop_front());
      end
      offering = 1'b0;
    end
    ready_before = req_ready === 1'b1;
    ready_cycles += ready_before;
    if (!offering && keys_left != 0) begin
      next_key();
      offering = 1'b1;
    end
    req_valid = offering;
    req_key = offered_key;
    req_slot = offered_slot;

    // hits, closed runs and fills
    if (cycle > window_start && cycle <= window_start + WINDOW_CYCLES && fill_valid === 1'b1) begin
      window_fills++;
      window_fill_cycles.push_back(cycle);
    end
    if (core_rst_n === 1'b1) begin
      hits += join_hit === 1'b1;
      joins += join_valid === 1'b1;
      if (join_valid === 1'b1 && returns_on) place_due.push_back(cycle + PLACE_RETURN_CYCLES);
      if (fill_valid === 1'b1) begin
        fills++;
        key = slot_key[fill_first];
        if (fill_failed !== 1'b0) fail($sformatf("fill of slot %0d failed", fill_first));
        else if (fill_data !== adjacency(key)) fail($sformatf("fill of slot %0d carries wrong data", fill_first));
        if (key_mode == KEYS_DISTINCT) begin
          if (!slot_live[fill_first]) fail($sformatf("fill of slot %0d, which has no fetch", fill_first));
          if (fill_length !== '0 || fill_head_valid !== 1'b0) fail($sformatf("fill of slot %0d has more than one packet", fill_first));
          slot_live[fill_first] = 1'b0;
          fill_ps[key] = edge_ps;
          fill_cycle[key] = cycle;
          if (keys_left != 0) free_cycles.push_back(cycle);
        end
        if (returns_on) place_due.push_back(cycle + PLACE_RETURN_CYCLES);
      end
    end
    if (cycle > window_start && cycle <= window_start + WINDOW_CYCLES) busy_sum += taken - fills;

    // places returned, one a cycle
    if (place_due.size() > 0 && place_due[0] <= cycle) begin
      void'(place_due.pop_front());
      free_place = 1'b1;
    end else begin
      free_place = 1'b0;
    end
  end

  // register access

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    longint start;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    start = cycle;
    do begin
      @(negedge core_clk);
      if (cycle - start > 1000) begin
        fail($sformatf("register access to offset %02h never completed", address));
        $finish;
      end
    end while (cfg_done !== 1'b1);
    value = cfg_rdata;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
    access(1'b0, address, '0, value);
    if (value !== data) fail($sformatf("register %02h reads %08h after a write of %08h", address, value, data));
  endtask

  // reset and link

  // every reset falls once before the first clock edge, so that the synchronizers leave their start state
  task automatic power_on();
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = 1'b1;
    #(1ps);
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    @(negedge core_clk);
    rx_rst_n = '1;
    tx_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic link_up();
    logic [31:0] status;
    longint start;
    start = cycle;
    while (stats.aligned == 0) begin
      @(negedge core_clk);
      if (cycle - start > 40000) begin
        fail("far end never aligned to the transmit lanes");
        $finish;
      end
    end
    do begin
      repeat (50) @(negedge core_clk);
      access(1'b0, REG_LINK_STATUS, '0, status);
      if (cycle - start > 40000) begin
        fail($sformatf("link status %03h, never up", status[11:0]));
        $finish;
      end
    end while (status[11:0] != LINK_UP[11:0]);
    knobs.strict = 1'b1;
    $display("cycle %0d: link up", cycle);
  endtask

  // runs

  // Two keys alternate with no place returned. The first of each allocates and issues a fetch, and
  // every later one closes a run into a join record, so the partition must stop at its 48 places.
  // With +return_places the bench returns a place for every join record, which the test must reject.
  task automatic test_places();
    write_register(REG_TIMEOUT, 32'hFFFF);
    knobs.round_trip_ps = 2000000000;
    returns_on = $test$plusargs("return_places");
    key_a = channel_key(1);
    key_b = channel_key(2);
    key_mode = KEYS_ALTERNATING;
    keys_left = PLACE_KEYS;
    last_taken_cycle = cycle;
    while (taken < PLACE_KEYS && cycle - last_taken_cycle < QUIET_CYCLES) @(negedge core_clk);
    $display("places: %0d of %0d keys taken (%0d fetches, %0d hits, %0d join records), then req_ready high in %0d of %0d cycles",
             taken, PLACE_KEYS, stats.requests, hits, joins, ready_cycles - ready_at_take, cycle - last_taken_cycle);
    if (taken != PLACES) fail($sformatf("%0d keys taken, against %0d places", taken, PLACES));
    if (stats.requests != 2) fail($sformatf("%0d fetches issued, against 2", stats.requests));
    if (joins != taken - 2 || hits != taken - 2) fail($sformatf("%0d join records and %0d hits for %0d keys", joins, hits, taken));
    if (ready_cycles != ready_at_take) fail("req_ready rose while no place was returned");
    if (fills != 0) fail("a fill arrived while the far end held every response");
  endtask

  function automatic real mean_cycles(longint total_ps, int count);
    return real'(total_ps) / real'(count) / (real'(PERIOD_FS) / 1000.0);
  endfunction

  // Distinct keys at every cycle, with places returned as the top returns them. The interval is the
  // window over the fills in it. The fills of a full channel come in groups, one group per turn of
  // the entries, so the window can hold a group more or less than its share. The interval over whole
  // turns (fill n to fill n + 40k) is therefore reported and bounded too. The hold time of each
  // fetch filled in the window is split at the far end's pins: the last word of the request, and the
  // first word of the response.
  task automatic test_rate();
    int sent_before;
    int window_sent;
    int split_count;
    longint start;
    longint issue_ps;
    longint far_ps;
    longint receive_ps;
    longint hold_ps;
    longint far_min_ps;
    longint far_max_ps;
    int turn_fills;
    longint longest_gap;
    real interval;
    real turn_interval;
    real hold;

    knobs.marker_interval = 4096;
    knobs.gap_permille = 0;
    key_mode = KEYS_DISTINCT;
    returns_on = 1'b1;
    keys_left = -1;
    start = cycle + WARM_UP_CYCLES;
    window_start = start;
    while (cycle < start) @(negedge core_clk);
    sent_before = stats.good_sent;
    while (cycle < start + WINDOW_CYCLES) @(negedge core_clk);
    window_sent = stats.good_sent - sent_before;

    keys_left = 0;
    while (offering || taken != fills) begin
      @(negedge core_clk);
      if (cycle - start > WINDOW_CYCLES + 5000) begin
        fail($sformatf("%0d fetches never filled", taken - fills));
        break;
      end
    end

    split_count = 0;
    issue_ps = 0;
    far_ps = 0;
    receive_ps = 0;
    hold_ps = 0;
    far_min_ps = 64'h7FFFFFFFFFFFFFFF;
    far_max_ps = 0;
    foreach (fill_cycle[key]) begin
      if (fill_cycle[key] <= start || fill_cycle[key] > start + WINDOW_CYCLES) continue;
      if (!u_far_end.request_seen_ps.exists(key) || !u_far_end.response_seen_ps.exists(key)) begin
        fail($sformatf("key %016h filled without a request and response at the far end", key));
        continue;
      end
      split_count++;
      issue_ps += u_far_end.request_seen_ps[key] - taken_ps[key];
      far_ps += u_far_end.response_seen_ps[key] - u_far_end.request_seen_ps[key];
      receive_ps += fill_ps[key] - u_far_end.response_seen_ps[key];
      hold_ps += fill_ps[key] - taken_ps[key];
      if (u_far_end.response_seen_ps[key] - u_far_end.request_seen_ps[key] < far_min_ps)
        far_min_ps = u_far_end.response_seen_ps[key] - u_far_end.request_seen_ps[key];
      if (u_far_end.response_seen_ps[key] - u_far_end.request_seen_ps[key] > far_max_ps)
        far_max_ps = u_far_end.response_seen_ps[key] - u_far_end.request_seen_ps[key];
    end
    if (split_count != window_fills) fail($sformatf("%0d fetches split, against %0d fills", split_count, window_fills));
    if (window_fills == 0) begin
      fail("no fill in the window");
      return;
    end

    interval = real'(WINDOW_CYCLES) / real'(window_fills);
    turn_fills = (window_fills - 1) / ENTRIES * ENTRIES;
    if (turn_fills == 0) begin
      fail("fewer fills in the window than entries");
      return;
    end
    turn_interval = real'(window_fill_cycles[turn_fills] - window_fill_cycles[0]) / real'(turn_fills);
    longest_gap = 0;
    for (int i = 1; i < window_fill_cycles.size(); i++) begin
      if (window_fill_cycles[i] - window_fill_cycles[i - 1] > longest_gap) longest_gap = window_fill_cycles[i] - window_fill_cycles[i - 1];
    end
    hold = mean_cycles(hold_ps, split_count);
    $display("rate: %0d fills (%0d good frames sent) in %0d cycles, %0.3f cycles each, %0.2f fetches in flight",
             window_fills, window_sent, WINDOW_CYCLES, interval, real'(busy_sum) / real'(WINDOW_CYCLES));
    $display("rate: %0.3f cycles each over %0d fills (whole turns of the entries), longest gap between fills %0d cycles",
             turn_interval, turn_fills, longest_gap);
    $display("hold: allocation to request at the far end %0.2f, far end %0.2f (%0.1f to %0.1f ns), response at the pins to fill %0.2f, total %0.2f cycles",
             mean_cycles(issue_ps, split_count), mean_cycles(far_ps, split_count), real'(far_min_ps) / 1000.0,
             real'(far_max_ps) / 1000.0, mean_cycles(receive_ps, split_count), hold);
    $display("turn: hold %0.2f, fill to the next key taken %0.2f, sum %0.2f cycles, against %0d x %0.3f = %0.2f",
             hold, real'(reuse_sum) / real'(reuses), hold + real'(reuse_sum) / real'(reuses), ENTRIES, turn_interval,
             ENTRIES * turn_interval);
    $display("FIGURE response_interval_cycles %0.3f", interval);
    $display("FIGURE response_interval_turns_cycles %0.3f", turn_interval);
    if (stats.reissues != 0) fail($sformatf("%0d reissues", stats.reissues));
    if (hits != 0 || joins != 0) fail($sformatf("%0d hits and %0d join records with distinct keys", hits, joins));
    if (interval > interval_bound) fail($sformatf("response interval %0.3f cycles, above the bound of %0.3f", interval, interval_bound));
    if (turn_interval > turn_bound) fail($sformatf("response interval over whole turns %0.3f cycles, above the bound of %0.3f", turn_interval, turn_bound));
  endtask

  initial begin
    int delay_ps;
    int far_delay_ps;
    failures = 0;
    key_mode = KEYS_DISTINCT;
    keys_left = 0;
    offering = 1'b0;
    returns_on = 1'b0;
    keys_made = 0;
    taken = 0;
    last_taken_cycle = 0;
    hits = 0;
    joins = 0;
    fills = 0;
    ready_cycles = 0;
    ready_at_take = 0;
    ready_before = 1'b0;
    window_start = 64'h7FFFFFFFFFFF0000;
    window_fills = 0;
    busy_sum = 0;
    reuse_sum = 0;
    reuses = 0;
    for (int s = 0; s < 1024; s++) slot_live[s] = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_key = '0;
    req_slot = '0;
    free_valid = 1'b0;
    free_node = '0;
    free_place = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if (!$value$plusargs("test=%s", test)) test = "places";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("interval_bound=%f", interval_bound)) interval_bound = 1.0e9;
    if (!$value$plusargs("turn_bound=%f", turn_bound)) turn_bound = 1.0e9;
    if (!$value$plusargs("far_delay_ps=%d", far_delay_ps)) far_delay_ps = 0;
    random = new(longint'(seed));

    // far end as in the top's testbench, with a frame as soon as it is due
    delay_ps = random.range(50, 400);
    knobs = '0;
    knobs.seed = seed;
    knobs.marker_interval = 128;
    knobs.first_marker = 40;
    for (int l = 0; l < 4; l++) begin
      knobs.lane_ppm[l] = random.chance(500) ? 200 : -200;
      knobs.skew_words[l] = random.range(0, 4);
    end
    knobs.data_delay_min_ps = delay_ps;
    knobs.data_delay_max_ps = delay_ps;
    knobs.round_trip_ps = 180000 - 3000 + far_delay_ps;
    knobs.max_reissues = 4;
    $display("test %s seed %0d, adj_channel with %0d entries", test, seed, ENTRIES);

    power_on();
    link_up();
    case (test)
      "places": test_places();
      "rate": test_rate();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (stats.strict_faults != 0) fail($sformatf("far end saw %0d faults on the transmit lanes", stats.strict_faults));
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
