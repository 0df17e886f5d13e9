`timescale 1ns/1ps
module rhodora_adj_tb;
  import ref_model::*;

  typedef struct {
    bit cfg;
    logic [63:0] data;
    fetch_outcome_t outcome;
    decision_t decision;
    int delay;
    bit checked;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    int bad_decision;
    int id;
  } lookup_item_t;

  typedef struct {
    longint due;
    logic [47:0] word;
    bit good;
    bit open;
  } decision_item_t;

  typedef struct {
    bit enabled;
    int remaining;
    int rate_permille;
    int weight [4];
    int repeat_permille;
    int reuse_permille;
    int hot_size;
    int poison_permille;
    int cancel_permille;
    int delay_min;
    int delay_max;
    int late_permille;
    int late_min;
    int late_max;
    int read_permille;
    int bad_decision_permille;
    logic [3:0] either_mask;
  } traffic_t;

  localparam int BAD_RESERVED = 1;
  localparam int BAD_OUTSIDE = 2;
  localparam int BAD_DUPLICATE = 3;
  localparam int BAD_CONFIG = 4;
  localparam int BAD_RETIRED = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int BACKLOG = 400;

  // ports

  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [adj_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [adj_pkg::SCAN_CHAINS-1:0] scan_out;
  logic lookup_valid;
  logic lookup_cfg;
  logic [63:0] lookup_data;
  logic lookup_ready;
  logic confirm_valid;
  logic [47:0] confirm_data;
  logic result_valid;
  logic [127:0] result_data;
  logic [15:0] result_seq;
  logic result_ready;
  logic [3:0][3:0] rx_clk;
  logic [3:0][3:0] rx_rst_n;
  logic [3:0][3:0][31:0] rx_data;
  logic [3:0] tx_clk;
  logic [3:0] tx_rst_n;
  logic [3:0][3:0][31:0] tx_data;

  far_knobs_t knobs [4];
  far_stats_t stats [4];

  for (genvar c = 0; c < 4; c++) begin : channel
    far_end #(
      .CHANNEL (c)
    ) u_far_end (
      .knobs   (knobs[c]),
      .stats   (stats[c]),
      .rx_clk  (rx_clk[c]),
      .rx_data (rx_data[c]),
      .tx_clk  (tx_clk[c]),
      .tx_data (tx_data[c])
    );
  end

  rhodora_adj dut (
`include "tb/rhodora_adj_ports.svh"
  );

  // bench state

  adj_model model;
  random_source random;
  string test;
  int seed;
  real period_ns;
  longint period_ps;
  longint cycle;
  longint max_cycles;
  int failures;
  bit armed;
  bit scan_phase;
  longint release_cycle;
  longint last_progress;
  longint last_taken;

  lookup_item_t directed [$];
  lookup_item_t current;
  bit offering;
  int next_id;
  int unsigned taken [int];
  int words_taken;
  decision_item_t decisions [$];
  traffic_t traffic;
  logic [63:0] previous_key;
  logic [63:0] hot_keys [$];

  int ready_mode;
  int ready_permille;
  bit result_timing;
  int timed_results;
  longint first_result_cycle;
  longint last_result_cycle;
  bit held_valid;
  int reset_edges;
  logic [127:0] held_data;
  logic [15:0] held_seq;

  int counter_base [4][16];
  longint link_back_cycle;
  longint reissue_cycle;
  longint first_response_cycle;
  longint first_reissue_cycle;
  int words_at_response;
  int words_at_reissue;
  bit trace;
  bit trace_results;
  int trace_interval;

  // clocks

  initial begin
    longint ideal_fs;
    longint previous_ps;
    longint next_ps;
    longint period_fs;
    bit high_half;
    core_clk = 1'b0;
    cycle = 0;
    high_half = 1'b0;
    ideal_fs = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_fs = longint'(period_ns * 1.0e6);
    period_ps = longint'(period_ns * 1000.0);
    #(3ps);
    forever begin
      previous_ps = (ideal_fs + 500) / 1000;
      ideal_fs += high_half ? period_fs - period_fs / 2 : period_fs / 2;
      next_ps = (ideal_fs + 500) / 1000;
      #((next_ps - previous_ps) * 1ps);
      if (!high_half) cycle++;
      core_clk = ~core_clk;
      high_half = ~high_half;
    end
  end

  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // failures

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    $error("%s", text);
    if (failures >= 5) $finish;
  endfunction

  // far end settings

  // lanes of equal ppm share their edges, because every distinct edge time
  // costs a pass over the whole design
  function automatic far_knobs_t default_knobs(int c, int delay_ps);
    far_knobs_t k;
    k = '0;
    k.seed = seed;
    // Markers come at the link's rate. The first one waits until the lanes of the block have
    // locked after power-on (some 200 block times), so that a run does not begin with a whole
    // marker interval.
    k.marker_interval = 4096;
    k.first_marker = 400;
    for (int l = 0; l < 4; l++) begin
      k.lane_ppm[l] = random.chance(500) ? 200 : -200;
      k.skew_words[l] = random.range(0, 4);
    end
    k.tx_ppm = 0;
    k.data_delay_min_ps = delay_ps;
    k.data_delay_max_ps = delay_ps;
    k.gap_permille = 100;
    k.gap_max_words = 3;
    k.round_trip_ps = 180000 - 3000;
    k.late_delay_ps = 2000000;
    k.max_reissues = 4;
    k.hash_seed = '0;
    k.in_order = $test$plusargs("far_in_order");
    return k;
  endfunction

  // counters derived from what the far end sent
  function automatic int far_count(int c, logic [7:0] offset);
    case (offset)
      REG_CRC_ERRORS: return stats[c].crc_sent + stats[c].header_sent;
      REG_CORRECTED: return stats[c].single_sent;
      REG_UNCORRECTABLE: return stats[c].double_sent + stats[c].poison_sent;
      REG_STALE_RESPONSES: return stats[c].late_sent + stats[c].bogus_sent;
      REG_TIMEOUTS: return stats[c].crc_sent + stats[c].header_sent + stats[c].dropped + stats[c].late_sent;
      REG_FAILED_FETCHES: return stats[c].failed_fetches;
      default: return 0;
    endcase
  endfunction

  function automatic void clear_counter(int c, logic [7:0] offset);
    if (offset >= REG_CRC_ERRORS && offset <= REG_FAILED_FETCHES) counter_base[c][offset] = far_count(c, offset);
  endfunction

  // a register write as the block takes it
  function automatic void apply_write(logic [15:0] address);
    int c;
    if (address[15:11] != 0) return;
    if (!address[10]) begin
      for (c = 0; c < 4; c++) knobs[c].hash_seed = model.hash_seed;
      return;
    end
    c = address[9:8];
    clear_counter(c, address[7:0]);
    knobs[c].max_reissues = model.channel_value[c][1];
  endfunction

  // lookup interface

  function automatic void schedule_decision(longint due, logic [47:0] word, bit good, bit open);
    decision_item_t item;
    int position;
    item.due = due;
    item.word = word;
    item.good = good;
    item.open = open;
    position = decisions.size();
    while (position > 0 && decisions[position - 1].due > due) position--;
    decisions.insert(position, item);
  endfunction

  function automatic void add_bad_decision(int kind, int unsigned seq, longint due, logic [47:0] good_word);
    logic [47:0] word;
    case (kind)
      BAD_RESERVED: word = {31'(random.range(1, 32'h7FFFFFFF)), 1'(random.range(0, 1)), 16'(seq)};
      BAD_OUTSIDE: word = {31'b0, 1'(random.range(0, 1)), 16'(seq + 3000)};
      BAD_DUPLICATE: word = good_word ^ (random.chance(500) ? 48'h10000 : 48'h0);
      BAD_CONFIG: word = {31'b0, 1'(random.range(0, 1)), 16'(seq)};
      default: begin
        if (!model.any_retired) return;
        word = {31'b0, 1'(random.range(0, 1)), 16'(model.last_retired)};
      end
    endcase
    schedule_decision(due, word, 1'b0, 1'b0);
  endfunction

  function automatic void take_item(lookup_item_t item);
    int unsigned seq;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
    logic [47:0] word;
    longint due;
    last_progress = cycle;
    last_taken = cycle;
    words_taken++;
    if (item.cfg) begin
      low = item.low;
      high = item.high;
      mask = item.mask;
      if (!item.checked) begin
        mask = '0;
        if (model.predict(item.data[47:32], value)) begin
          low = value;
          high = value;
          mask = '1;
        end
      end
      seq = model.take_config(item.data, low, high, item.data[63] ? 32'h0 : mask, cycle);
      if (item.data[63]) apply_write(item.data[47:32]);
      if (item.bad_decision != 0) add_bad_decision(BAD_CONFIG, seq, cycle + random.range(0, 20), '0);
    end else begin
      seq = model.take_key(item.data, item.outcome, cycle);
      due = cycle + item.delay;
      if (item.bad_decision == BAD_RESERVED || item.bad_decision == BAD_OUTSIDE) begin
        add_bad_decision(item.bad_decision, seq, cycle, '0);
        due++;
      end
      if (item.decision != DECISION_NONE) begin
        word = {31'b0, item.decision == DECISION_CONFIRM, 16'(seq)};
        schedule_decision(due, word, 1'b1, 1'b0);
        if (item.bad_decision == BAD_DUPLICATE) add_bad_decision(BAD_DUPLICATE, seq, due + random.range(1, 40), word);
      end
      if (item.bad_decision == BAD_RETIRED) add_bad_decision(BAD_RETIRED, seq, cycle + 1, '0);
    end
    taken[item.id] = seq;
  endfunction

  function automatic logic [63:0] fresh_key(int c, bit poisoned);
    logic [63:0] key;
    key = random.next64();
    if (poisoned) key[63:52] = 12'hDEA;
    else if (key_poisoned(key)) key[52] = ~key[52];
    return steer_key(key, c, model.hash_seed);
  endfunction

  function automatic int pick_channel();
    int total;
    int pick;
    total = 0;
    for (int c = 0; c < 4; c++) total += traffic.weight[c];
    if (total == 0) return -1;
    pick = random.range(0, total - 1);
    for (int c = 0; c < 4; c++) begin
      if (pick < traffic.weight[c]) return c;
      pick -= traffic.weight[c];
    end
    return 3;
  endfunction

  function automatic lookup_item_t blank_item();
    lookup_item_t item;
    item.cfg = 1'b0;
    item.data = '0;
    item.outcome = FETCH_DATA;
    item.decision = DECISION_NONE;
    item.delay = 0;
    item.checked = 1'b0;
    item.low = '0;
    item.high = '0;
    item.mask = '0;
    item.bad_decision = 0;
    item.id = next_id++;
    return item;
  endfunction

  function automatic lookup_item_t key_item(logic [63:0] key, bit cancel, int delay);
    lookup_item_t item;
    int c;
    item = blank_item();
    c = channel_of(key, model.hash_seed);
    item.data = key;
    item.outcome = traffic.either_mask[c] ? FETCH_EITHER : FETCH_DATA;
    if (knobs[c].poison_enable && key_poisoned(key)) item.outcome = FETCH_FAIL;
    item.decision = cancel ? DECISION_CANCEL : DECISION_CONFIRM;
    item.delay = delay;
    return item;
  endfunction

  function automatic lookup_item_t read_item(logic [15:0] address);
    lookup_item_t item;
    item = blank_item();
    item.cfg = 1'b1;
    item.data = {16'h0000, address, 32'h0};
    return item;
  endfunction

  // a register the model can predict at any time
  function automatic logic [15:0] known_register();
    int c;
    c = random.range(0, 3);
    case (random.range(0, 5))
      0: return ADDR_ID;
      1: return ADDR_HASH_SEED;
      2: return channel_address(c, 8'(random.range(0, 3)));
      3: return channel_address(c, REG_LANE_CONTROL + 8'(random.range(0, 3)));
      4: return 16'(random.range(5, 16'h3FF));
      default: return channel_address(c, 8'(random.range(8'h18, 8'hFF)));
    endcase
  endfunction

  function automatic bit next_traffic_item(output lookup_item_t item);
    int c;
    logic [63:0] key;
    bit found;
    item.cfg = 1'b0;
    if (!traffic.enabled || traffic.remaining == 0) return 1'b0;
    if (!random.chance(traffic.rate_permille)) return 1'b0;
    if (traffic.remaining > 0) traffic.remaining--;
    if (random.chance(traffic.read_permille)) begin
      item = read_item(known_register());
      if (random.chance(traffic.bad_decision_permille * 4)) item.bad_decision = BAD_CONFIG;
      return 1'b1;
    end
    c = pick_channel();
    if (c < 0) return 1'b0;
    found = 1'b0;
    if (random.chance(traffic.repeat_permille) && traffic.weight[channel_of(previous_key, model.hash_seed)] > 0) begin
      key = previous_key;
      found = 1'b1;
    end else if (random.chance(traffic.reuse_permille) && hot_keys.size() > 0) begin
      key = hot_keys[random.range(0, hot_keys.size() - 1)];
      found = traffic.weight[channel_of(key, model.hash_seed)] > 0;
    end
    if (!found) begin
      key = fresh_key(c, random.chance(traffic.poison_permille));
      hot_keys.push_back(key);
      if (hot_keys.size() > traffic.hot_size) void'(hot_keys.pop_front());
    end
    previous_key = key;
    item = key_item(key, random.chance(traffic.cancel_permille),
                    random.chance(traffic.late_permille) ? random.range(traffic.late_min, traffic.late_max)
                                                         : random.range(traffic.delay_min, traffic.delay_max));
    if (random.chance(traffic.bad_decision_permille)) item.bad_decision = random.range(BAD_RESERVED, BAD_RETIRED);
    if (item.bad_decision == BAD_CONFIG) item.bad_decision = BAD_DUPLICATE;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin : lookup_engine
    if (offering && core_rst_n === 1'b1 && lookup_ready === 1'b1) begin
      take_item(current);
      offering = 1'b0;
    end
    if (core_rst_n !== 1'b1) begin
      offering = 1'b0;
    end else if (!offering) begin
      if (directed.size() > 0) begin
        current = directed.pop_front();
        offering = 1'b1;
      end else if (next_traffic_item(current)) begin
        offering = 1'b1;
      end
    end
    lookup_valid <= offering;
    lookup_cfg <= current.cfg;
    lookup_data <= current.data;
  end

  // confirm interface; idle cycles carry random data

  always @(posedge core_clk) begin : decision_driver
    decision_item_t item;
    if (core_rst_n !== 1'b1) begin
      confirm_valid <= 1'b0;
    end else if (decisions.size() > 0 && decisions[0].due <= cycle) begin
      item = decisions.pop_front();
      confirm_valid <= 1'b1;
      confirm_data <= item.word;
      if (item.open) model.decide_open(item.word);
      else if (model.decide(item.word) != item.good) fail($sformatf("bench decision %012h misjudged", item.word));
    end else begin
      confirm_valid <= 1'b0;
      confirm_data <= 48'(random.next64());
    end
  end

  // result interface

  always @(posedge core_clk) begin : result_monitor
    if (armed && !scan_phase && core_rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1) begin
      if (trace_results) $display("cycle %0d: result seq %0d data %032h", cycle, result_seq, result_data);
      if (!model.check_result(result_data, result_seq)) fail(model.message);
      last_progress = cycle;
      if (result_timing) begin
        if (timed_results == 0) first_result_cycle = cycle;
        last_result_cycle = cycle;
        timed_results++;
      end
    end
    case (ready_mode)
      READY_RANDOM: result_ready <= random.chance(ready_permille);
      READY_LOW: result_ready <= 1'b0;
      default: result_ready <= 1'b1;
    endcase
  end

  // outputs are registers with a synchronous reset, so they clear at the first edge in reset
  always @(posedge core_clk) begin : interface_checks
    if (core_rst_n !== 1'b1) reset_edges++;
    else reset_edges = 0;
    if (armed && !scan_phase) begin
      if (core_rst_n !== 1'b1) begin
        if (reset_edges > 2 && (lookup_ready !== 1'b0 || result_valid !== 1'b0)) fail("lookup_ready or result_valid not 0 in core reset");
        held_valid = 1'b0;
      end else begin
        if ($isunknown(lookup_ready) || $isunknown(result_valid)) fail("lookup_ready or result_valid unknown");
        if (result_valid === 1'b1 && ($isunknown(result_data) || $isunknown(result_seq))) fail("result unknown while valid");
        if (cycle - release_cycle < DRAIN_CYCLES && (lookup_ready === 1'b1 || result_valid === 1'b1)) begin
          fail($sformatf("lookup_ready or result_valid %0d cycles after core reset", cycle - release_cycle));
        end
        if (held_valid && (result_valid !== 1'b1 || result_data !== held_data || result_seq !== held_seq)) begin
          fail("result withdrawn or changed before its transfer");
        end
        held_valid = result_valid === 1'b1 && result_ready !== 1'b1;
        held_data = result_data;
        held_seq = result_seq;
      end
    end
  end

  // status trace for debugging
  always @(posedge core_clk) begin : status_trace
    if (trace && cycle % trace_interval == 0) begin
      $display("cycle %0d: lookup_ready %b words %0d results %0d decisions %0d", cycle, lookup_ready,
               model.next_seq, model.results, decisions.size());
      if (model.window.size() > 0) begin
        $display("  oldest seq %0d: kind %0d key %016h channel %0d decision %0d outcome %0d taken at %0d",
                 model.window[0], model.words[model.window[0]].kind, model.words[model.window[0]].key,
                 model.words[model.window[0]].channel, model.words[model.window[0]].decision,
                 model.words[model.window[0]].outcome, model.words[model.window[0]].taken_cycle);
      end
      for (int c = 0; c < 4; c++) begin
        $display("  far end %0d: aligned %0d locks lost %0d faults %0d requests %0d frames %0d pending %0d markers %0d underflows %0d",
                 c, stats[c].aligned, stats[c].lock_losses, stats[c].faults, stats[c].requests, stats[c].frames_sent,
                 stats[c].pending, stats[c].markers_sent, stats[c].underflows);
      end
    end
  end

  // watchdogs

  always @(posedge core_clk) begin : watchdog
    if (armed && cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      $finish;
    end
    if (armed && cycle - last_progress > 40000) begin
      fail("watchdog: no lookup or result for 40000 cycles");
      $finish;
    end
  end

  // directed steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_negedge();
    @(negedge core_clk);
  endtask

  function automatic int push(lookup_item_t item);
    directed.push_back(item);
    return item.id;
  endfunction

  task automatic wait_taken(int id, output int unsigned seq);
    longint start;
    start = cycle;
    while (!taken.exists(id)) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        fail($sformatf("directed word %0d never taken", id));
        $finish;
      end
    end
    seq = taken[id];
  endtask

  task automatic wait_result(int unsigned seq);
    longint start;
    start = cycle;
    while (!model.read_data.exists(seq)) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        fail($sformatf("no result for read seq %0d", seq));
        $finish;
      end
    end
  endtask

  function automatic void read_expect(logic [15:0] address);
    void'(push(read_item(address)));
  endfunction

  function automatic void read_range(logic [15:0] address, logic [31:0] low, logic [31:0] high, logic [31:0] mask);
    lookup_item_t item;
    item = read_item(address);
    item.checked = 1'b1;
    item.low = low;
    item.high = high;
    item.mask = mask;
    void'(push(item));
  endfunction

  function automatic void write_register(logic [15:0] address, logic [31:0] data);
    lookup_item_t item;
    item = read_item(address);
    item.data = {1'b1, 15'h0, address, data};
    void'(push(item));
  endfunction

  function automatic void write_all_channels(logic [7:0] offset, logic [31:0] data);
    for (int c = 0; c < 4; c++) write_register(channel_address(c, offset), data);
  endfunction

  task automatic read_value(logic [15:0] address, output logic [31:0] value);
    lookup_item_t item;
    int unsigned seq;
    item = read_item(address);
    item.checked = 1'b1;
    item.mask = '0;
    wait_taken(push(item), seq);
    wait_result(seq);
    value = model.read_data[seq];
  endtask

  task automatic fence();
    int unsigned seq;
    wait_taken(push(read_item(ADDR_ID)), seq);
    wait_result(seq);
  endtask

  task automatic quiesce();
    longint start;
    traffic.enabled = 1'b0;
    start = cycle;
    while (directed.size() > 0 || offering || decisions.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        fail("traffic never drained");
        $finish;
      end
    end
    fence();
  endtask

  task automatic wait_far_idle();
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int c = 0; c < 4; c++) if (stats[c].pending != 0) busy = 1'b1;
      if (cycle - start > 60000) begin
        fail("far end responses never drained");
        $finish;
      end
    end while (busy);
    wait_cycles(300);
  endtask

  // the first cycle after a reset carries a lookup word and a decision; a word
  // or decision already on the ports for that cycle is kept, so no valid drops
  task automatic access_after_reset(logic [15:0] address, bit open_decision);
    lookup_item_t item;
    decision_item_t decision;
    item = read_item(address);
    if (offering) begin
      directed.push_front(item);
    end else begin
      current = item;
      offering = 1'b1;
      lookup_valid <= 1'b1;
      lookup_cfg <= item.cfg;
      lookup_data <= item.data;
    end
    if (open_decision) begin
      confirm_valid <= 1'b1;
      confirm_data <= {31'b0, 1'b1, 16'(model.next_seq + 7)};
      model.decide_open({31'b0, 1'b1, 16'(model.next_seq + 7)});
    end else if (confirm_valid !== 1'b1 && decisions.size() > 0) begin
      decision = decisions.pop_front();
      confirm_valid <= 1'b1;
      confirm_data <= decision.word;
      if (model.decide(decision.word) != decision.good) fail("bench decision after reset misjudged");
    end
  endtask

  task automatic checkpoint(bit counters);
    int pe;
    $display("cycle %0d: checkpoint", cycle);
    quiesce();
    if (counters) wait_far_idle();
    read_range(ADDR_IN_FLIGHT, 1, 1, 32'h7FF);
    fence();
    pe = model.protocol_errors;
    read_range(ADDR_PROTOCOL_ERRORS, pe, pe + model.protocol_errors_open, '1);
    read_expect(ADDR_FAILED_RESULTS);
    for (int c = 0; c < 4; c++) begin
      read_range(channel_address(c, REG_LINK_STATUS), LINK_UP, LINK_UP, 32'hFFF);
      if (counters) begin
        for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) begin
          read_range(channel_address(c, offset), far_count(c, offset) - counter_base[c][offset],
                     far_count(c, offset) - counter_base[c][offset], '1);
        end
        for (int l = 0; l < 4; l++) read_range(channel_address(c, REG_LANE_ERRORS + 8'(l)), 0, 0, '1);
      end
    end
    fence();
  endtask

  // reads of every channel's status go out together, because each read waits
  // behind the words already in flight
  task automatic link_up();
    lookup_item_t item;
    int unsigned seq [4];
    bit up [4];
    bit all_up;
    longint start;
    start = cycle;
    for (int c = 0; c < 4; c++) begin
      up[c] = 1'b0;
      while (stats[c].aligned == 0) begin
        @(posedge core_clk);
        if (cycle - start > 40000) begin
          fail($sformatf("far end %0d never aligned to the transmit lanes", c));
          $finish;
        end
      end
    end
    do begin
      for (int c = 0; c < 4; c++) begin
        if (up[c]) continue;
        item = read_item(channel_address(c, REG_LINK_STATUS));
        item.checked = 1'b1;
        wait_taken(push(item), seq[c]);
      end
      all_up = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (up[c]) continue;
        wait_result(seq[c]);
        up[c] = model.read_data[seq[c]][11:0] == LINK_UP[11:0];
        all_up &= up[c];
      end
      if (cycle - start > 40000) begin
        for (int c = 0; c < 4; c++) if (!up[c]) $display("channel %0d: link status %03h", c, model.read_data[seq[c]][11:0]);
        fail("link status never showed every channel up");
        $finish;
      end
    end while (!all_up);
    for (int c = 0; c < 4; c++) knobs[c].strict = 1'b1;
    $display("cycle %0d: link up after %0d cycles", cycle, cycle - start);
  endtask

  // resets

  task automatic core_reset(int length);
    longint release_ps;
    #(random.range(0, int'(period_ps) - 1) * 1ps);
    core_rst_n = 1'b0;
    for (int c = 0; c < 4; c++) knobs[c].strict = 1'b0;
    model.core_reset();
    decisions = {};
    directed = {};
    offering = 1'b0;
    hot_keys = {};
    for (int c = 0; c < 4; c++) begin
      for (int offset = 0; offset < 16; offset++) counter_base[c][offset] = far_count(c, 8'(offset));
    end

    // Responses still in flight reach the block while it drains. They leave the far end 100 cycles
    // before the drain ends, because a frame takes some 35 cycles from the far end to the CAM.
    release_ps = longint'($realtime * 1000.0) + (length + 1) * period_ps;
    for (int c = 0; c < 4; c++) begin
      knobs[c].hash_seed = '0;
      knobs[c].max_reissues = 4;
      knobs[c].invert_lanes = '0;
      knobs[c].plain_lanes = '0;
      knobs[c].old_start_ps = release_ps + 400 * period_ps;
      knobs[c].old_end_ps = release_ps + (DRAIN_CYCLES - 100) * period_ps;
      knobs[c].epoch++;
    end

    wait_cycles(length);
    wait_negedge();
    core_rst_n = 1'b1;
    release_cycle = cycle;
    access_after_reset(ADDR_ID, 1'b1);
  endtask

  task automatic lane_reset(int c, int l, int length);
    rx_rst_n[c][l] = 1'b0;
    knobs[c].strict = 1'b0;
    wait_cycles(length);
    wait_negedge();
    rx_rst_n[c][l] = 1'b1;
    access_after_reset(channel_address(c, REG_LANE_CONTROL + 8'(l)), 1'b0);
  endtask

  task automatic transmit_reset(int c, int length);
    tx_rst_n[c] = 1'b0;
    knobs[c].strict = 1'b0;
    wait_cycles(length);
    wait_negedge();
    tx_rst_n[c] = 1'b1;
    access_after_reset(channel_address(c, REG_TIMEOUT), 1'b0);
  endtask

  // Every reset falls once before the first clock edge. A reset that starts low has no falling edge,
  // and its synchronizers would keep their start state, which the assertions behind them then judge.
  task automatic power_on();
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    #(1ps);
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    result_ready = 1'b0;
    lookup_valid = 1'b0;
    lookup_cfg = 1'b0;
    lookup_data = '0;
    confirm_valid = 1'b0;
    confirm_data = '0;
    #(5ps);
    armed = 1'b1;
    wait_cycles(12);
    wait_negedge();
    rx_rst_n = '1;
    tx_rst_n = '1;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    access_after_reset(ADDR_ID, 1'b1);
  endtask

  function automatic void idle_traffic();
    traffic = '{default: 0};
    traffic.remaining = -1;
    traffic.rate_permille = 1000;
    traffic.hot_size = 64;
    traffic.delay_min = 0;
    traffic.delay_max = 40;
    for (int c = 0; c < 4; c++) traffic.weight[c] = 1;
  endfunction

  function automatic void mixed_traffic();
    idle_traffic();
    traffic.enabled = 1'b1;
    traffic.repeat_permille = 150;
    traffic.reuse_permille = 300;
    traffic.cancel_permille = 100;
    traffic.late_permille = 50;
    traffic.late_min = 200;
    traffic.late_max = 600;
  endfunction

  task automatic run_traffic(int words);
    longint start;
    traffic.remaining = words;
    traffic.enabled = 1'b1;
    start = cycle;
    while (traffic.remaining != 0 || offering) begin
      @(posedge core_clk);
      if (cycle - start > 200000) begin
        fail("traffic stalled");
        $finish;
      end
    end
    traffic.enabled = 1'b0;
  endtask


  function automatic void queue_key(logic [63:0] key, bit cancel, int delay);
    void'(push(key_item(key, cancel, delay)));
  endfunction

  task automatic wait_directed();
    longint start;
    start = cycle;
    while (directed.size() > 0 || offering) begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("directed words never taken");
        $finish;
      end
    end
  endtask

  // mixed keys for one channel alone, with reuse and cancels but no repeats or late decisions
  task automatic one_channel_traffic(int channel);
    mixed_traffic();
    for (int c = 0; c < 4; c++) traffic.weight[c] = c == channel;
    traffic.repeat_permille = 0;
    traffic.reuse_permille = 100;
    traffic.cancel_permille = 50;
    traffic.late_permille = 0;
  endtask

  // After a transmit or core reset the transmit side sends 512 idle block times (about 1,700 core
  // cycles) before its first marker, so the wait allows 3,000 cycles.
  task automatic wait_realign(int c, int alignments);
    longint start;
    start = cycle;
    while (stats[c].alignments == alignments && cycle - start < 3000) @(posedge core_clk);
  endtask

  // runs

  // An entry is held about 301 cycles from issue to fill. The rate is measured after two hold times
  // of warm-up and over ten, because a shorter window depends on which channel fills first.
  localparam int WARM_UP_CYCLES = 700;
  localparam int WINDOW_CYCLES = 3100;

  task automatic sustained_rate(logic [3:0] channels, output real interval [4]);
    int sent_before [4];
    int sent;
    longint start;

    mixed_traffic();
    for (int c = 0; c < 4; c++) traffic.weight[c] = channels[c];
    traffic.repeat_permille = 0;
    traffic.reuse_permille = 100;
    traffic.cancel_permille = 50;
    traffic.late_permille = 0;
    traffic.enabled = 1'b1;
    wait_cycles(WARM_UP_CYCLES);

    for (int c = 0; c < 4; c++) sent_before[c] = stats[c].good_sent;
    start = cycle;
    wait_cycles(WINDOW_CYCLES);
    for (int c = 0; c < 4; c++) begin
      interval[c] = 0.0;
      if (!channels[c]) continue;
      sent = stats[c].good_sent - sent_before[c];
      interval[c] = real'(cycle - start) / real'(sent + 1e-9);
      $display("channel %0d: %0d responses in %0d cycles, %0.3f cycles each, round trip %0d to %0d ps", c, sent,
               cycle - start, interval[c], stats[c].round_trip_min_ps, stats[c].round_trip_max_ps);
    end
  endtask

  task automatic test_workload();
    real worst;
    real alone;
    real interval [4];
    int worst_channel;
    int sent;
    int fetches_before;
    longint start;

    // two channels at a time, each offered half the keys
    for (int c = 0; c < 4; c++) knobs[c].gap_permille = 0;
    worst = 0.0;
    worst_channel = 0;
    for (int pair = 0; pair < 2; pair++) begin
      sustained_rate(pair == 0 ? 4'b0011 : 4'b1100, interval);
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        if (interval[c] > worst) begin
          worst = interval[c];
          worst_channel = c;
        end
      end
    end

    // output rate from a backlog of confirmed and fetched packets
    quiesce();
    ready_mode = READY_LOW;
    mixed_traffic();
    traffic.cancel_permille = 0;
    traffic.late_permille = 0;
    traffic.repeat_permille = 400;
    traffic.reuse_permille = 200;
    run_traffic(BACKLOG);
    while (decisions.size() > 0) @(posedge core_clk);
    wait_far_idle();
    wait_cycles(200);
    timed_results = 0;
    result_timing = 1'b1;
    ready_mode = READY_ALWAYS;
    start = cycle;
    while (timed_results < BACKLOG) begin
      @(posedge core_clk);
      if (cycle - start > 20000) begin
        fail($sformatf("backlog delivered %0d of %0d results", timed_results, BACKLOG));
        $finish;
      end
    end
    result_timing = 1'b0;
    checkpoint(1'b1);

    // The worst channel alone at a key every cycle. The lookup port is in order, so with two
    // channels a key waiting for a full channel also holds back the other one.
    sustained_rate(4'b0001 << worst_channel, interval);
    alone = interval[worst_channel];

    // channel 3's 512 staging credits used up from idle while its results are held, then let go
    quiesce();
    wait_far_idle();
    one_channel_traffic(3);
    ready_mode = READY_LOW;
    fetches_before = stats[3].requests - stats[3].reissues;
    traffic.enabled = 1'b1;

    // The first entries leave the port idle for a round trip before their fills return, so only a
    // pause of two hold times means that the credits have run out.
    start = cycle;
    while (cycle - last_taken < 700) begin
      @(posedge core_clk);
      if (cycle - start > 6000) begin
        fail("lookups never stopped with the results held");
        $finish;
      end
    end
    sent = stats[3].requests - stats[3].reissues - fetches_before;
    $display("channel 3: %0d fetches with the results held, lookups stopped at cycle %0d", sent, last_taken);
    if (sent < 480) fail($sformatf("lookups stopped after %0d fetches, before the staging credits ran out", sent));
    ready_mode = READY_ALWAYS;

    checkpoint(1'b1);
    $display("FIGURE response_interval_cycles %0.3f", worst);
    $display("channel %0d response interval %0.3f cycles with its pair, %0.3f alone", worst_channel, worst, alone);
    $display("FIGURE result_interval_cycles %0.3f", real'(last_result_cycle - first_result_cycle + 1) / real'(BACKLOG));
  endtask

  task automatic test_merge();
    logic [63:0] key;
    logic [63:0] other;
    logic [63:0] long_key;
    logic [63:0] joining_key;

    // slow responses below stay well inside the timeout
    write_all_channels(REG_TIMEOUT, 4000);
    fence();

    // most first responses carry a single flipped bit, at one codeword position after another
    for (int c = 0; c < 4; c++) begin
      knobs[c].single_permille = 700;
      knobs[c].sweep_singles = 1'b1;
    end

    // runs of equal keys, some interrupted so that runs close
    for (int i = 0; i < 20; i++) begin
      key = fresh_key(random.range(0, 3), 1'b0);
      repeat (random.range(2, 12)) queue_key(key, random.chance(100), random.range(0, 30));
      if (random.chance(400)) begin
        repeat (random.range(1, 3)) queue_key(fresh_key(random.range(0, 3), 1'b0), 1'b0, random.range(0, 30));
        repeat (random.range(1, 6)) queue_key(key, random.chance(100), random.range(0, 30));
      end
      if (random.chance(300)) begin
        wait_directed();
        wait_cycles(random.range(1, 100));
      end
    end
    wait_directed();

    // two keys alternating on one channel close a run per packet, beyond the node pool
    key = fresh_key(1, 1'b0);
    other = fresh_key(1, 1'b0);
    knobs[1].slow_key0 = key;
    knobs[1].slow_delay0_ps = 600000;
    knobs[1].slow_key1 = other;
    knobs[1].slow_delay1_ps = 600000;
    for (int i = 0; i < 150; i++) begin
      queue_key(key, random.chance(100), random.range(0, 40));
      queue_key(other, random.chance(100), random.range(0, 40));
    end
    wait_directed();

    // one key every cycle across its own responses
    for (int i = 0; i < 2; i++) begin
      key = fresh_key(i == 0 ? 0 : 3, 1'b0);
      for (int n = 0; n < 300; n++) queue_key(key, random.chance(150), random.range(0, 60));
      wait_directed();
    end

    // a long list walked while the same channel fills other fetches and joins another entry
    long_key = fresh_key(2, 1'b0);
    joining_key = fresh_key(2, 1'b0);
    knobs[2].slow_key0 = long_key;
    knobs[2].slow_delay0_ps = 500000;
    knobs[2].slow_key1 = joining_key;
    knobs[2].slow_delay1_ps = 400000;
    for (int n = 0; n < 160; n++) begin
      queue_key(long_key, random.chance(100), random.range(0, 60));
      queue_key(fresh_key(2, 1'b0), random.chance(100), random.range(0, 60));
      queue_key(fresh_key(random.range(0, 3), 1'b0), 1'b0, random.range(0, 60));
      if (n % 50 == 49) wait_directed();
    end
    for (int n = 0; n < 240; n++) begin
      if (n % 4 == 0) queue_key(joining_key, random.chance(100), random.range(0, 60));
      else if (n % 2 == 0) queue_key(fresh_key(2, 1'b0), random.chance(100), random.range(0, 60));
      else queue_key(fresh_key(random.range(0, 3), 1'b0), 1'b0, random.range(0, 60));
      if (n % 50 == 49) wait_directed();
    end
    wait_directed();

    // On each channel two keys alternate with fresh keys, so that nearly every hit closes a run
    // while the fresh keys' fills arrive, and a join and a fill often enter the queue together.
    // The round trip is halved, so that the waiter nodes and queue places last.
    for (int c = 0; c < 4; c++) begin
      knobs[c].round_trip_ps = 90000;
      key = fresh_key(c, 1'b0);
      other = fresh_key(c, 1'b0);
      for (int n = 0; n < 300; n++) begin
        queue_key(key, random.chance(100), random.range(0, 60));
        queue_key(fresh_key(c, 1'b0), random.chance(100), random.range(0, 60));
        queue_key(other, random.chance(100), random.range(0, 60));
      end
      wait_directed();
      knobs[c].round_trip_ps = 180000 - 3000;
    end
    test_cancel();
  endtask

  // cancels, with the output ready at random
  task automatic test_cancel();
    logic [63:0] key;
    int c;

    ready_mode = READY_RANDOM;
    ready_permille = 600;

    // a cancelled miss followed by confirmed fetches on the same channel
    for (int i = 0; i < 60; i++) begin
      c = i % 4;
      queue_key(fresh_key(c, 1'b0), 1'b1, random.chance(500) ? random.range(0, 5) : random.range(250, 450));
      repeat (random.range(2, 5)) queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 400));
      if (random.chance(300)) begin
        wait_directed();
        wait_cycles(random.range(1, 60));
      end
    end
    wait_directed();

    // fetches whose packets are all cancelled, before and after the fill
    for (int i = 0; i < 40; i++) begin
      key = fresh_key(random.range(0, 3), 1'b0);
      repeat (random.range(1, 5)) queue_key(key, 1'b1, random.chance(500) ? random.range(0, 10) : random.range(300, 500));
      if (random.chance(500)) queue_key(fresh_key(random.range(0, 3), 1'b0), 1'b0, random.range(0, 40));
      if (random.chance(200)) queue_key(key, 1'b1, random.range(0, 400));
    end
    wait_directed();

    // heavy random cancels with early and late decisions
    mixed_traffic();
    traffic.cancel_permille = 500;
    traffic.late_permille = 300;
    traffic.late_min = 300;
    traffic.late_max = 700;
    traffic.read_permille = 30;
    for (int i = 0; i < 3; i++) begin
      ready_permille = random.range(100, 900);
      run_traffic(150);
    end
    ready_mode = READY_ALWAYS;
    checkpoint(1'b1);
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [15:0] address;

    // top registers and unused addresses
    read_expect(ADDR_ID);
    read_expect(ADDR_HASH_SEED);
    read_expect(ADDR_FAILED_RESULTS);
    read_range(ADDR_IN_FLIGHT, 1, 16, 32'h7FF);
    read_expect(16'h005);
    read_expect(16'h3FF);
    read_expect(16'h8001);
    read_expect(16'h0C01);
    write_register(ADDR_ID, 32'h12345678);
    write_register(ADDR_IN_FLIGHT, 32'h3FF);
    write_register(16'h8001, 32'hFFFFFFFF);
    read_expect(ADDR_ID);
    read_expect(ADDR_HASH_SEED);
    fence();
    read_range(ADDR_IN_FLIGHT, 1, 1, 32'h7FF);

    // channel registers: reset values, field widths, read-only and unused offsets
    for (int c = 0; c < 4; c++) begin
      for (int offset = 0; offset < 4; offset++) read_expect(channel_address(c, 8'(offset)));
      read_range(channel_address(c, REG_LINK_STATUS), LINK_UP, LINK_UP, 32'hFFF);
      for (int offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) read_range(channel_address(c, 8'(offset)), 0, 0, '1);
      for (int l = 0; l < 4; l++) begin
        read_expect(channel_address(c, REG_LANE_CONTROL + 8'(l)));
        read_range(channel_address(c, REG_LANE_ERRORS + 8'(l)), 0, 0, '1);
      end
      read_expect(channel_address(c, 8'h0B));
      read_expect(channel_address(c, 8'h0F));
      read_expect(channel_address(c, 8'h18));
      read_expect(channel_address(c, 8'hFF));
    end
    for (int c = 0; c < 4; c++) begin
      write_register(channel_address(c, REG_TIMEOUT), 32'hABC00000 | 32'(2000 + c));
      write_register(channel_address(c, REG_MAX_REISSUES), 32'hFFFFFFF0 | 32'(3 + c));
      write_register(channel_address(c, REG_DRAIN_TIME), 32'hFFF12345);
      write_register(channel_address(c, REG_REALIGN_LIMIT), 32'h5A5A5A5A);
      write_register(channel_address(c, REG_LINK_STATUS), 32'h0);
      write_register(channel_address(c, 8'h0B), 32'hFFFFFFFF);
      for (int offset = 0; offset < 4; offset++) read_expect(channel_address(c, 8'(offset)));
      read_range(channel_address(c, REG_LINK_STATUS), LINK_UP, LINK_UP, 32'hFFF);
      read_expect(channel_address(c, 8'h0B));
    end
    fence();

    // registers read between keys, in order with them
    mixed_traffic();
    traffic.read_permille = 150;
    run_traffic(200);

    // a new hash seed while no key is in flight
    quiesce();
    write_register(ADDR_HASH_SEED, 32'h9E3779B9);
    read_expect(ADDR_HASH_SEED);
    fence();
    mixed_traffic();
    run_traffic(200);
    quiesce();

    // counters clear on a write of any value
    for (int i = 0; i < 3; i++) schedule_decision(cycle + i, {31'b0, 1'b1, 16'(model.next_seq + 500)}, 1'b0, 1'b0);
    wait_cycles(20);
    read_range(ADDR_PROTOCOL_ERRORS, model.protocol_errors, model.protocol_errors + model.protocol_errors_open, '1);
    write_register(ADDR_PROTOCOL_ERRORS, 32'hFFFFFFFF);
    read_range(ADDR_PROTOCOL_ERRORS, 0, 0, '1);
    write_register(ADDR_FAILED_RESULTS, 32'h1);
    read_range(ADDR_FAILED_RESULTS, 0, 0, '1);
    write_register(channel_address(1, REG_CRC_ERRORS), 32'h0);
    read_range(channel_address(1, REG_CRC_ERRORS), 0, 0, '1);
    fence();

    // a lane register while its lane is held in reset, then released
    mixed_traffic();
    traffic.weight[1] = 0;
    traffic.enabled = 1'b1;
    wait_cycles(200);
    #(random.range(0, 700) * 1ps);
    rx_rst_n[1][2] = 1'b0;
    wait_cycles(100);
    address = channel_address(1, REG_LANE_CONTROL + 8'd2);
    write_register(address, 32'h1);
    knobs[1].invert_lanes[2] = 1'b1;
    read_expect(address);
    read_value(address, value);
    read_range(channel_address(1, REG_LINK_STATUS), 32'h000004AB, 32'h000004AB, 32'h00000FFF);
    wait_cycles(200);
    rx_rst_n[1][2] = 1'b1;
    traffic.weight[1] = 1;
    wait_cycles(100);
    read_expect(address);
    link_up();
    run_traffic(200);

    // Every lane is held in reset at once. Its register is written twice and read from the copy,
    // and the lane takes the last value when its reset ends. That value only inverts the lane,
    // because unscrambled idle blocks show valid sync bits at three other offsets, and lanes that
    // bypassed the descrambler were seen to lock at one of them.
    quiesce();
    rx_rst_n = '0;
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++) begin
        address = channel_address(c, REG_LANE_CONTROL + 8'(l));
        write_register(address, 32'(random.range(2, 3)));
        read_expect(address);
        write_register(address, 32'h1);
        read_expect(address);
        knobs[c].invert_lanes[l] = 1'b1;
        knobs[c].plain_lanes[l] = 1'b0;
      end
      read_range(channel_address(c, REG_LINK_STATUS), 32'h00000FA0, 32'h00000FA0, 32'h00000FFF);
    end
    fence();
    wait_negedge();
    rx_rst_n = '1;
    access_after_reset(channel_address(3, REG_LANE_CONTROL + 8'd3), 1'b0);
    link_up();
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++) read_expect(channel_address(c, REG_LANE_CONTROL + 8'(l)));
    end
    checkpoint(1'b0);
  endtask

  // After the checks, a short shift in scan mode, which nothing checks. The core reset is held through
  // the shift, because the stitched partition shifts chain data onto its outputs, and the top's RTL has
  // no chains and would count that data as join hits and credit returns.
  task automatic scan_shift();
    scan_phase = 1'b1;
    for (int c = 0; c < 4; c++) knobs[c].strict = 1'b0;
    wait_negedge();
    core_rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (20) begin
      scan_in = {random.next64(), random.next64()};
      #(2.5ns);
      scan_clk = 1'b1;
      #(2.5ns);
      scan_clk = 1'b0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic test_errors();
    // timeouts short enough to recover fast, reissue limits per channel
    write_all_channels(REG_TIMEOUT, 800);
    write_register(channel_address(1, REG_MAX_REISSUES), 2);
    write_register(channel_address(3, REG_MAX_REISSUES), 1);
    fence();
    for (int c = 0; c < 4; c++) begin
      knobs[c].crc_permille = 25;
      knobs[c].header_permille = 10;
      knobs[c].single_permille = 50;
      knobs[c].double_permille = 35;
      knobs[c].drop_permille = 20;
      knobs[c].late_permille = 20;
      knobs[c].reuse_late_permille = 20;
      knobs[c].bogus_permille = 15;
      knobs[c].late_delay_ps = int'(1200 * period_ps);
      knobs[c].poison_enable = 1'b1;
    end
    mixed_traffic();
    traffic.poison_permille = 15;
    traffic.bad_decision_permille = 30;
    traffic.read_permille = 10;
    run_traffic(900);
    checkpoint(1'b1);

    // cleared counters read zero
    for (int c = 0; c < 4; c++) begin
      for (int offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) begin
        write_register(channel_address(c, 8'(offset)), 32'h0);
      end
    end
    write_register(ADDR_FAILED_RESULTS, 32'h0);
    write_register(ADDR_PROTOCOL_ERRORS, 32'h0);
    fence();
    for (int c = 0; c < 4; c++) begin
      knobs[c].crc_permille = 0;
      knobs[c].header_permille = 0;
      knobs[c].single_permille = 0;
      knobs[c].double_permille = 0;
      knobs[c].drop_permille = 0;
      knobs[c].late_permille = 0;
      knobs[c].reuse_late_permille = 0;
      knobs[c].bogus_permille = 0;
    end
    mixed_traffic();
    run_traffic(100);
    checkpoint(1'b1);
    if (model.failed_retired == 0) fail("no confirmed packet of a failing fetch was seen");
    test_timeout_race();
  endtask

  // The timeout is set near the response time and no reissue is allowed, so many fetches fail
  // while their responses are on the way, and those responses arrive stale. Every response that
  // is sent arrives, so each failed fetch either lost its response or made one stale response.
  task automatic test_timeout_race();
    logic [31:0] failed;
    logic [31:0] stale;
    int dropped_before [4];

    write_all_channels(REG_MAX_REISSUES, 0);
    write_all_channels(REG_TIMEOUT, 256);
    write_all_channels(REG_FAILED_FETCHES, 0);
    write_all_channels(REG_STALE_RESPONSES, 0);
    fence();
    for (int c = 0; c < 4; c++) begin
      knobs[c].drop_permille = 200;
      knobs[c].poison_enable = 1'b0;
      dropped_before[c] = stats[c].dropped;
    end

    // responses for no entry, stale without a failed fetch, which the check below must catch
    if ($test$plusargs("check_fault")) begin
      for (int c = 0; c < 4; c++) knobs[c].bogus_permille = 30;
    end

    // each channel alone, so that every entry is used
    for (int c = 0; c < 4; c++) begin
      mixed_traffic();
      for (int k = 0; k < 4; k++) traffic.weight[k] = k == c ? 1 : 0;
      traffic.either_mask = '1;
      traffic.late_permille = 0;
      run_traffic(450);
    end
    for (int c = 0; c < 4; c++) begin
      knobs[c].drop_permille = 0;
      knobs[c].bogus_permille = 0;
    end
    checkpoint(1'b0);
    wait_far_idle();

    for (int c = 0; c < 4; c++) begin
      read_value(channel_address(c, REG_FAILED_FETCHES), failed);
      read_value(channel_address(c, REG_STALE_RESPONSES), stale);
      $display("channel %0d: %0d fetches failed by timeout, %0d stale responses, %0d responses dropped", c, failed, stale,
               stats[c].dropped - dropped_before[c]);
      if (failed != stale + 32'(stats[c].dropped - dropped_before[c])) begin
        fail($sformatf("channel %0d: %0d failed fetches against %0d stale and %0d dropped responses", c, failed, stale,
                       stats[c].dropped - dropped_before[c]));
      end
      if (stale == 0) fail($sformatf("channel %0d: no timeout met its response in flight", c));
    end
  endtask

  // The timeout of 256 cycles runs out some 30 cycles before each response returns, and no
  // reissue is allowed, so a fetch either takes its response or fails at the timer's next visit to
  // its entry, never both. The keys go round the four channels one a cycle, so each channel issues
  // every four cycles while its timer visits one entry a cycle. From one entry to the next the
  // response slips three cycles against the visits, and about one response per pass of the timer
  // reaches the block in the cycle that the timer reads its entry.
  task automatic test_timeout_edge();
    logic [31:0] failed;
    logic [31:0] stale;
    logic [31:0] timeouts;
    int requests_before [4];
    int reissues_before [4];
    int fetches;

    write_all_channels(REG_MAX_REISSUES, 0);
    write_all_channels(REG_TIMEOUT, 256);
    write_all_channels(REG_FAILED_FETCHES, 0);
    write_all_channels(REG_STALE_RESPONSES, 0);
    write_all_channels(REG_TIMEOUTS, 0);
    fence();

    // a steady round trip, without idle gaps
    for (int c = 0; c < 4; c++) begin
      knobs[c].gap_permille = 0;
      requests_before[c] = stats[c].requests;
      reissues_before[c] = stats[c].reissues;
    end
    traffic.either_mask = '1;
    fetches = 4 * adj_pkg::PENDING_ENTRIES;
    for (int i = 0; i < fetches; i++) begin
      for (int c = 0; c < 4; c++) queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
    end
    wait_directed();
    checkpoint(1'b0);
    wait_far_idle();

    // a failed fetch leaves its response to arrive stale, a completed one leaves nothing
    for (int c = 0; c < 4; c++) begin
      read_value(channel_address(c, REG_FAILED_FETCHES), failed);
      read_value(channel_address(c, REG_STALE_RESPONSES), stale);
      read_value(channel_address(c, REG_TIMEOUTS), timeouts);
      $display("channel %0d: %0d of %0d fetches failed by timeout, %0d stale responses, %0d timer reissues", c, failed,
               fetches, stale, timeouts);
      if (stats[c].requests - requests_before[c] != fetches || stats[c].reissues != reissues_before[c]) begin
        fail($sformatf("channel %0d: %0d requests and %0d reissues for %0d fetches", c, stats[c].requests - requests_before[c],
                       stats[c].reissues - reissues_before[c], fetches));
      end
      if (timeouts != 0) fail($sformatf("channel %0d: %0d timer reissues with no reissue allowed", c, timeouts));
      if (failed != stale) fail($sformatf("channel %0d: %0d failed fetches against %0d stale responses", c, failed, stale));
      if (failed == 0 || failed == fetches) begin
        fail($sformatf("channel %0d: %0d of %0d fetches failed, the timeout missed the round trip", c, failed, fetches));
      end
    end
  endtask

  // per-lane skew, lane clocks at +200 and -200 ppm, skips, idle gaps and a random data delay
  task automatic deskew_knobs();
    knobs[0].skew_words = {32'd12, 32'd7, 32'd0, 32'd12};
    knobs[1].skew_words = {32'd0, 32'd12, 32'd0, 32'd12};
    knobs[2].skew_words = {32'd3, 32'd2, 32'd1, 32'd0};
    knobs[3].skew_words = {32'd0, 32'd0, 32'd0, 32'd0};
    knobs[0].lane_ppm = {32'sd200, -32'sd200, 32'sd200, -32'sd200};
    knobs[1].lane_ppm = {-32'sd200, -32'sd200, 32'sd200, 32'sd200};
    knobs[2].lane_ppm = {32'sd200, 32'sd200, 32'sd200, -32'sd200};
    knobs[3].lane_ppm = {32'sd0, 32'sd0, 32'sd0, 32'sd0};
    knobs[0].data_delay_min_ps = 50;
    knobs[0].data_delay_max_ps = 400;
    knobs[1].data_delay_min_ps = 400;
    knobs[1].data_delay_max_ps = 400;
    knobs[2].data_delay_min_ps = 50;
    knobs[2].data_delay_max_ps = 50;
    // Skips follow markers only, so this run needs many markers to delete skips and absorb the
    // lane clocks' drift often.
    knobs[0].marker_interval = 128;
    knobs[1].marker_interval = 256;
    knobs[2].marker_interval = 128;
    knobs[3].marker_interval = 256;
    knobs[2].extra_skip_permille = 300;
    knobs[3].extra_skip_permille = 500;
    for (int c = 0; c < 4; c++) begin
      knobs[c].gap_permille = 400;
      knobs[c].gap_max_words = 7;
    end
  endtask

  task automatic test_deskew();
    // isolated responses, then short bursts of odd length, then steady traffic
    for (int i = 0; i < 24; i++) begin
      queue_key(fresh_key(i % 4, 1'b0), random.chance(100), random.range(0, 30));
      wait_directed();
      wait_cycles(random.range(10, 80));
    end
    for (int i = 0; i < 24; i++) begin
      repeat (2 * random.range(0, 3) + 1) queue_key(fresh_key(random.range(0, 3), 1'b0), 1'b0, random.range(0, 30));
      wait_directed();
      wait_cycles(random.range(10, 60));
    end
    mixed_traffic();
    run_traffic(400);
    checkpoint(1'b1);
  endtask

  task automatic wait_retired(int unsigned seq);
    longint start;
    start = cycle;
    while (model.words[seq].live) begin
      @(posedge core_clk);
      if (cycle - start > 60000) begin
        fail($sformatf("seq %0d never retired", seq));
        $finish;
      end
    end
  endtask

  task automatic test_entries();
    logic [63:0] first;
    logic [63:0] second;
    int fetches_before [4];
    int reissues_before [4];
    longint start;
    bit done;

    // every entry of every channel times out once and is reissued
    // Every first response is dropped, so no entry is freed before its timeout. The long timeout
    // therefore holds all entries of a channel in flight together until its last key has issued.
    write_all_channels(REG_TIMEOUT, 8000);
    fence();
    for (int c = 0; c < 4; c++) begin
      fetches_before[c] = stats[c].requests - stats[c].reissues;
      reissues_before[c] = stats[c].reissues;
      knobs[c].drop_permille = 1000;
    end
    for (int i = 0; i < adj_pkg::PENDING_ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
    end
    wait_directed();

    start = cycle;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (stats[c].requests - stats[c].reissues - fetches_before[c] < adj_pkg::PENDING_ENTRIES) done = 1'b0;
      end
      if (cycle - start > 2000) begin
        fail("entry fetches never all issued");
        $finish;
      end
    end while (!done);
    for (int c = 0; c < 4; c++) begin
      knobs[c].drop_permille = 0;
      if (stats[c].reissues != reissues_before[c]) fail($sformatf("channel %0d reissued before all its entries were in flight", c));
    end

    // The stamps were taken in the long timeout's units, so the entries come due together about
    // 1,100 cycles after the write (17 units of 64 cycles). A missing reissue fails after 3,000.
    write_all_channels(REG_TIMEOUT, 1024);
    wait_directed();
    start = cycle;
    do begin
      @(posedge core_clk);
      done = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (stats[c].reissues - reissues_before[c] < adj_pkg::PENDING_ENTRIES) done = 1'b0;
      end
      if (cycle - start > 3000) begin
        for (int c = 0; c < 4; c++) begin
          if (stats[c].reissues - reissues_before[c] < adj_pkg::PENDING_ENTRIES)
            fail($sformatf("channel %0d: %0d of %0d entries timed out", c, stats[c].reissues - reissues_before[c], adj_pkg::PENDING_ENTRIES));
        end
        $finish;
      end
    end while (!done);
    $display("cycle %0d: every entry reissued %0d cycles after the timeout was set back", cycle, cycle - start);
    checkpoint(1'b1);
    for (int c = 0; c < 4; c++) $display("channel %0d: %0d responses dropped, %0d reissues", c, stats[c].dropped, stats[c].reissues);

    // Two keys alternate three times on every entry of channel 1, once from an even and once
    // from an odd slot. The slow link keeps every entry in flight until the last key is in.
    write_register(channel_address(1, REG_TIMEOUT), 8000);
    fence();
    knobs[1].round_trip_ps = 1500000;
    for (int parity = 0; parity < 2; parity++) begin
      if (model.next_seq % 2 != parity) read_expect(ADDR_ID);
      for (int pair = 0; pair < adj_pkg::PENDING_ENTRIES / 2; pair++) begin
        first = fresh_key(1, 1'b0);
        second = fresh_key(1, 1'b0);
        for (int round = 0; round < 3; round++) begin
          queue_key(first, 1'b0, random.range(0, 40));
          queue_key(second, 1'b0, random.range(0, 40));
        end
      end
      wait_directed();
      checkpoint(1'b1);
    end
    knobs[1].round_trip_ps = 180000 - 3000;
    write_register(channel_address(1, REG_TIMEOUT), 1024);
    checkpoint(1'b1);

    entries_run_out(0);
  endtask

  // Every entry of channel c times out three times and fails with two reissues allowed, so the
  // timer reads each entry's reissue count at 0, 1 and 2. The round trip outlasts the three
  // timeouts, so all three responses of each fetch arrive stale.
  task automatic entries_run_out(int c);
    lookup_item_t item;
    int requests_before;

    write_register(channel_address(c, REG_TIMEOUT), 256);
    write_register(channel_address(c, REG_MAX_REISSUES), 2);
    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(c, offset), 0);
    fence();
    knobs[c].round_trip_ps = 1500000;
    requests_before = stats[c].requests;
    for (int i = 0; i < adj_pkg::PENDING_ENTRIES; i++) begin
      item = key_item(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
      item.outcome = FETCH_FAIL;
      void'(push(item));
    end
    wait_directed();
    quiesce();
    wait_far_idle();

    $display("channel %0d: %0d requests for %0d fetches that run out of reissues", c, stats[c].requests - requests_before,
             adj_pkg::PENDING_ENTRIES);
    if (stats[c].requests - requests_before != 3 * adj_pkg::PENDING_ENTRIES) begin
      fail($sformatf("channel %0d: %0d requests, expected three for each of %0d fetches", c, stats[c].requests - requests_before,
                     adj_pkg::PENDING_ENTRIES));
    end
    expect_counter(c, REG_TIMEOUTS, 2 * adj_pkg::PENDING_ENTRIES, "TIMEOUTS");
    expect_counter(c, REG_FAILED_FETCHES, adj_pkg::PENDING_ENTRIES, "FAILED_FETCHES");
    expect_counter(c, REG_STALE_RESPONSES, 3 * adj_pkg::PENDING_ENTRIES, "STALE_RESPONSES");
    knobs[c].round_trip_ps = 180000 - 3000;
    write_register(channel_address(c, REG_TIMEOUT), 1024);
    write_register(channel_address(c, REG_MAX_REISSUES), 4);
    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(c, offset), 0);
    checkpoint(1'b1);
  endtask

  // a lane register written, then a core reset alone in mid-traffic with
  // responses in flight, then a lane reset alone
  task automatic test_core_reset();
    logic [15:0] address;
    lookup_item_t item;
    int unsigned seq;

    address = channel_address(2, REG_LANE_CONTROL + 8'd1);
    write_register(address, 32'h2);
    fence();
    knobs[2].plain_lanes[1] = 1'b1;
    read_expect(address);

    // The first fetch of channel 2 has two packets. The first is confirmed and read, and the
    // second stays undecided, so the staging word that was read is still in use at the reset.
    mixed_traffic();
    traffic.weight[2] = 0;
    item = key_item(fresh_key(2, 1'b0), 1'b0, 0);
    void'(push(item));
    item.decision = DECISION_NONE;
    item.id = next_id++;
    void'(push(item));
    traffic.enabled = 1'b1;
    wait_taken(item.id - 1, seq);
    wait_retired(seq);
    wait_cycles(100);
    core_reset(30);

    // the first fetch of channel 2 after the reset, alone on its channel until its result
    read_expect(address);
    wait_taken(push(key_item(fresh_key(2, 1'b0), 1'b0, 0)), seq);
    traffic.enabled = 1'b1;
    link_up();
    read_expect(address);
    wait_retired(seq);
    traffic.weight[2] = 1;
    wait_cycles(200);
    quiesce();
    lane_reset(2, 1, 60);
    read_expect(address);
    link_up();
    read_expect(address);
    mixed_traffic();
    run_traffic(200);
    checkpoint(1'b0);
  endtask

  task automatic test_link_resets();
    int alignments;
    int requests_before;
    longint start;

    // a lane reset alone, then a transmit reset alone; the far end realigns
    // only at the marker that follows the transmit reset
    write_all_channels(REG_TIMEOUT, 500);
    write_register(channel_address(1, REG_MAX_REISSUES), 15);
    fence();
    mixed_traffic();
    traffic.enabled = 1'b1;
    wait_cycles(300);
    #(random.range(0, 700) * 1ps);
    traffic.enabled = 1'b0;

    // Lane 2 of channel 0 sends invalid sync headers for about 60 blocks first. That lane loses
    // block lock exactly once, and its link comes back by itself. A burst of 30 blocks could fall
    // 15 and 15 into two of the receiver's 64-block windows and never reach the 16 that lose lock.
    knobs[0].strict = 1'b0;
    knobs[0].bad_sync_lanes[2] = 1'b1;
    wait_cycles(200);
    knobs[0].bad_sync_lanes[2] = 1'b0;
    lane_reset(2, 1, 300);
    queue_key(fresh_key(2, 1'b0), 1'b0, 0);
    link_up();

    // Lane 1 of channel 0 sends bursts of 15 invalid sync headers, one below the loss of lock,
    // about 100 blocks apart, so that most bursts fall within one 64-block window.
    knobs[0].sync_burst_lane = 1;
    knobs[0].sync_burst_blocks = 15;
    for (int burst = 0; burst < 3; burst++) begin
      knobs[0].sync_burst++;
      wait_cycles(330);
    end

    // Channel 2 sends a fetch just before its lane reset, and the response is lost. The timer is
    // frozen under the link hold, so the reissue leaves only when the rest of the timeout has run
    // after the link is back, which the first request of a later key marks.
    write_register(channel_address(2, REG_TIMEOUT), 2000);
    fence();
    requests_before = stats[2].requests;
    queue_key(fresh_key(2, 1'b0), 1'b0, 0);
    start = cycle;
    while (stats[2].requests == requests_before && cycle - start < 200) @(posedge core_clk);
    link_back_cycle = 0;
    reissue_cycle = 0;
    fork
      begin
        while (stats[2].requests < requests_before + 2) @(posedge core_clk);
        link_back_cycle = cycle;
        while (stats[2].requests < requests_before + 3) @(posedge core_clk);
        reissue_cycle = cycle;
      end
    join_none
    lane_reset(2, 1, 4000);
    queue_key(fresh_key(2, 1'b0), 1'b0, 0);
    link_up();
    start = cycle;
    while (reissue_cycle == 0 && cycle - start < 6000) @(posedge core_clk);
    $display("channel 2: reissue %0d cycles after the link came back", reissue_cycle - link_back_cycle);
    if (reissue_cycle == 0 || reissue_cycle - link_back_cycle < 1000) fail("a retry timer ran during the link hold");
    write_register(channel_address(2, REG_TIMEOUT), 500);
    for (int l = 0; l < 4; l++) read_range(channel_address(0, REG_LANE_ERRORS + 8'(l)), l == 2, l == 2, '1);
    traffic.enabled = 1'b1;
    wait_cycles(300);
    #(random.range(0, 700) * 1ps);
    alignments = stats[1].alignments;
    traffic.enabled = 1'b0;
    transmit_reset(1, 100);
    queue_key(fresh_key(1, 1'b0), 1'b0, 0);
    wait_realign(1, alignments);
    if (stats[1].alignments == alignments) fail("no marker followed the transmit reset");
    link_up();
    traffic.enabled = 1'b1;
    wait_cycles(200);
    checkpoint(1'b0);

    test_lane_hold();
  endtask

  // Channel 1 alone at a key every cycle, with the default timeout and reissues, while its
  // transmit side is reset in mid-traffic. The far end locks strictly from here on.
  task automatic test_transmit_reset_traffic();
    int alignments;
    longint start;
    longint aligned_cycle;

    knobs[1].strict_lock = 1'b1;
    one_channel_traffic(1);
    traffic.enabled = 1'b1;
    wait_cycles(1000);

    alignments = stats[1].alignments;
    transmit_reset(1, 100);
    start = cycle;
    aligned_cycle = 0;
    while (cycle - start < 9000 || (aligned_cycle == 0 && cycle - start < 20000)) begin
      @(posedge core_clk);
      if (cycle - start == 9000) traffic.enabled = 1'b0;
      if (aligned_cycle == 0 && stats[1].alignments != alignments) aligned_cycle = cycle;
    end
    traffic.enabled = 1'b0;
    $display("cycle %0d: far end 1 aligned, transmit reset over at cycle %0d", aligned_cycle, start);
    link_up();
    checkpoint(1'b0);

    channel0_resets();
  endtask

  // Channel 0 takes the partition's mutants, so its own transmit side and one of its lanes are reset
  // alone while keys for every channel flow. The timeout is short and one reissue is allowed, so a
  // retry timer that ran during a link hold would fail fetches.
  task automatic channel0_resets();
    write_register(channel_address(0, REG_TIMEOUT), 500);
    write_register(channel_address(0, REG_MAX_REISSUES), 1);
    fence();
    knobs[0].strict_lock = 1'b1;
    transmit_reset_in_traffic(0);
    lane_reset_in_traffic(0, random.range(0, 3));
    write_register(channel_address(0, REG_TIMEOUT), 1024);
    write_register(channel_address(0, REG_MAX_REISSUES), 4);
    checkpoint(1'b0);
  endtask

  function automatic lookup_item_t status_item(int c, logic [31:0] status);
    lookup_item_t item;
    item = read_item(channel_address(c, REG_LINK_STATUS));
    item.checked = 1'b1;
    item.low = status;
    item.high = status;
    item.mask = 32'hFFF;
    return item;
  endfunction

  // the transmit words are 0 from the first transmit clock edge of the reset until its release
  task automatic check_transmit_quiet(int c);
    @(posedge tx_clk[c]);
    while (tx_rst_n[c] === 1'b0) begin
      @(negedge tx_clk[c]);
      if (tx_rst_n[c] === 1'b0 && tx_data[c] !== '0) begin
        fail($sformatf("channel %0d: transmit words %h in its transmit reset", c, tx_data[c]));
        return;
      end
    end
  endtask

  // No error is injected, so every response that reaches the block either completes its fetch or
  // is stale. A timer reissue of a fetch whose request or response was not lost leaves a stale
  // response, so STALE_RESPONSES at 0 means one timer reissue for each loss.
  task automatic expect_losses_reissued(int c);
    logic [31:0] timeouts;
    read_value(channel_address(c, REG_TIMEOUTS), timeouts);
    $display("channel %0d: %0d timer reissues after the reset", c, timeouts);
    if (timeouts == 0) fail($sformatf("channel %0d: nothing was lost in the reset, so no reissue after it is tested", c));
    expect_no_errors(c);
  endtask

  task automatic clear_link_counters(int c);
    quiesce();
    wait_far_idle();
    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(c, offset), 0);
    fence();
  endtask

  // A burst of keys for channel c is still on its way to the link when the transmit reset starts,
  // so some requests are lost. The transmit side restarts with 512 idle block times (1,694 cycles)
  // and a marker, on which a far end that locks as the interface says must align. Keys for channel
  // c stop from the burst until 300 cycles after that marker, and lost requests wait for their
  // timers, so a request within those 300 cycles was sent before the reset. Two resets meet the
  // transmit FIFOs at two pointer positions.
  task automatic transmit_reset_in_traffic(int c);
    int last_id;
    int unsigned seq;
    int alignments;
    int requests_aligned;
    longint released;
    longint aligned;

    clear_link_counters(c);
    mixed_traffic();
    traffic.enabled = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_cycles(600);

      // no keys for channel c from here, which also keeps the status reads below from waiting
      // behind a key for a full channel until the link is back
      traffic.weight[c] = 0;
      for (int i = 0; i < 16; i++) last_id = push(key_item(fresh_key(c, 1'b0), 1'b0, random.range(0, 40)));
      wait_taken(last_id, seq);
      wait_cycles(random.range(6, 10));
      #(random.range(0, 700) * 1ps);

      alignments = stats[c].alignments;
      fork
        check_transmit_quiet(c);
        begin
          wait_cycles(20);
          void'(push(status_item(c, 32'h09F)));
        end
      join_none
      transmit_reset(c, random.range(100, 400));
      released = cycle;
      void'(push(status_item(c, 32'h09F)));
      while (stats[c].alignments == alignments && cycle - released < 3000) @(posedge core_clk);
      aligned = cycle;
      requests_aligned = stats[c].requests;
      $display("cycle %0d: far end %0d aligned %0d cycles after the transmit reset", cycle, c, aligned - released);
      if (aligned - released < 1690 || aligned - released > 1760) begin
        fail($sformatf("channel %0d: far end aligned %0d cycles after the transmit reset, not at the first marker", c,
                       aligned - released));
      end
      wait_cycles(300);
      if (stats[c].requests != requests_aligned) begin
        fail($sformatf("channel %0d: %0d requests within 300 cycles of the marker after its transmit reset", c,
                       stats[c].requests - requests_aligned));
      end
      traffic.weight[c] = 1;
      link_up();
    end
    run_traffic(300);
    quiesce();
    wait_far_idle();
    expect_losses_reissued(c);
  endtask

  // Responses in flight are lost while lane l of channel c is in reset and until the lanes deskew
  // again at a marker of the far end, and no request leaves under the link hold. A reset is not a
  // loss of lock, so the lane's error count stays as it was.
  task automatic lane_reset_in_traffic(int c, int l);
    logic [31:0] errors;
    logic [31:0] status;
    int requests_held;
    int markers;
    int unsigned seq;
    longint released;

    clear_link_counters(c);
    read_value(channel_address(c, REG_LANE_ERRORS + 8'(l)), errors);
    status = 32'h0AF & ~(32'h1 << l) | (32'h100 << l);
    mixed_traffic();
    traffic.enabled = 1'b1;
    wait_cycles(600);
    #(random.range(0, 700) * 1ps);

    traffic.weight[c] = 0;
    requests_held = -1;
    fork
      begin
        wait_cycles(100);
        requests_held = stats[c].requests;
        wait_taken(push(status_item(c, status)), seq);
        traffic.weight[c] = 1;
      end
    join_none
    lane_reset(c, l, random.range(300, 1500));
    released = cycle;
    markers = stats[c].markers_sent;
    while (stats[c].markers_sent == markers && cycle - released < 15000) @(posedge core_clk);
    $display("cycle %0d: lane %0d of channel %0d released at cycle %0d, %0d requests before, %0d after", cycle, l, c,
             released, requests_held, stats[c].requests);
    if (stats[c].requests != requests_held) begin
      fail($sformatf("channel %0d: %0d requests under the link hold of its lane reset", c, stats[c].requests - requests_held));
    end
    link_up();
    run_traffic(300);
    quiesce();
    wait_far_idle();
    expect_losses_reissued(c);
    read_range(channel_address(c, REG_LANE_ERRORS + 8'(l)), errors, errors, '1);
  endtask

  task automatic test_lane_hold();
    int results_before;

    // a lane of channel 3 held in reset past the realign limit
    write_register(channel_address(3, REG_REALIGN_LIMIT), 200);
    write_register(channel_address(3, REG_TIMEOUT), 400);
    write_register(channel_address(3, REG_MAX_REISSUES), 1);
    fence();
    mixed_traffic();
    traffic.enabled = 1'b1;
    wait_cycles(300);
    traffic.weight[3] = 0;
    traffic.either_mask[3] = 1'b1;
    wait_cycles(2);
    #(random.range(0, 700) * 1ps);
    rx_rst_n[3][0] = 1'b0;
    for (int i = model.window.size() - 1; i >= 0; i--) begin
      if (model.words[model.window[i]].kind == KIND_KEY && model.words[model.window[i]].channel == 3) begin
        model.words[model.window[i]].outcome = FETCH_EITHER;
      end
    end
    wait_cycles(1200);
    results_before = model.data_results;
    wait_cycles(400);
    if (model.data_results - results_before < 100) fail("other channels stopped retiring while a lane was held");

    // fetches of channel 3 may still fail until its link is back
    wait_negedge();
    rx_rst_n[3][0] = 1'b1;
    access_after_reset(channel_address(3, REG_LANE_CONTROL), 1'b0);
    traffic.weight[3] = 1;
    queue_key(fresh_key(3, 1'b0), 1'b0, 0);
    link_up();
    traffic.either_mask[3] = 1'b0;
    wait_cycles(200);
    checkpoint(1'b0);
    read_range(channel_address(3, REG_FAILED_FETCHES), 1, 32'hFFFFFFFF, '1);
    fence();
    if (model.failed_retired == 0) fail("no confirmed packet failed");
  endtask

  // Every entry of the busy channels is held in flight by a long round trip. The stamps of the retry
  // timer are coarse, so a reissue is allowed to leave up to TIMER_SLACK cycles early.
  localparam int BUSY_TIMEOUT = 2000;
  localparam int BUSY_ROUND_TRIP_PS = 700000;
  localparam int TIMER_SLACK = 300;

  // The key after the last entry waits in the block until a response frees one, and the reads
  // behind it stop the lookup port.
  task automatic fill_entries(int c, output int last_id);
    for (int i = 0; i < adj_pkg::PENDING_ENTRIES; i++) last_id = push(key_item(fresh_key(c, 1'b0), 1'b0, random.range(0, 40)));
    queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
    repeat (8) read_expect(ADDR_ID);
  endtask

  task automatic wait_requests(int c, int count, int limit, string what);
    longint start;
    start = cycle;
    while (stats[c].requests < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("channel %0d: %0d requests of %0d %s", c, stats[c].requests, count, what));
        $finish;
      end
    end
  endtask

  task automatic expect_counter(int c, logic [7:0] offset, int expected, string name);
    logic [31:0] value;
    read_value(channel_address(c, offset), value);
    if (value != 32'(expected)) fail($sformatf("channel %0d: %s %0d, expected %0d", c, name, value, expected));
  endtask

  task automatic expect_no_errors(int c);
    expect_counter(c, REG_STALE_RESPONSES, 0, "STALE_RESPONSES");
    expect_counter(c, REG_FAILED_FETCHES, 0, "FAILED_FETCHES");
    expect_counter(c, REG_CRC_ERRORS, 0, "CRC_ERRORS");
    expect_counter(c, REG_CORRECTED, 0, "CORRECTED");
    expect_counter(c, REG_UNCORRECTABLE, 0, "UNCORRECTABLE");
  endtask

  // each request or response lost to the reset costs one timer reissue and nothing else
  task automatic expect_link_counters(int c, int lost);
    expect_counter(c, REG_TIMEOUTS, lost, "TIMEOUTS");
    expect_no_errors(c);
  endtask

  task automatic busy_setup(int c, output int requests_before, output int frames_before);
    write_register(channel_address(c, REG_TIMEOUT), BUSY_TIMEOUT);
    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(c, offset), 0);
    fence();
    knobs[c].round_trip_ps = BUSY_ROUND_TRIP_PS;
    requests_before = stats[c].requests;
    frames_before = stats[c].frames_sent;
  endtask

  // A lane reset while every entry is in flight. Each response leaves the far end while the lane is in
  // reset and is lost, so every entry must time out once, and only after the link is back.
  task automatic busy_lane_reset(int c, int l);
    int requests_before;
    int frames_before;
    int last_id;
    int words_before;
    int lost;
    longint first_request_cycle;
    longint reset_cycle;
    longint released;
    longint earliest;

    busy_setup(c, requests_before, frames_before);
    fill_entries(c, last_id);
    wait_requests(c, requests_before + 1, 2000, "for the first fetch");
    first_request_cycle = cycle;
    wait_requests(c, requests_before + adj_pkg::PENDING_ENTRIES, 2000, "with every entry in flight");
    wait_cycles(20);
    if (stats[c].frames_sent != frames_before) fail($sformatf("channel %0d: a response left before every entry was in flight", c));

    first_reissue_cycle = 0;
    fork
      begin
        while (stats[c].requests <= requests_before + adj_pkg::PENDING_ENTRIES) @(posedge core_clk);
        first_reissue_cycle = cycle;
        words_at_reissue = words_taken;
      end
    join_none
    words_before = words_taken;
    reset_cycle = cycle;
    lane_reset(c, l, 1600);
    released = cycle;
    $display("cycle %0d: lane %0d of channel %0d released, %0d responses lost in its reset", cycle, l, c,
             stats[c].frames_sent - frames_before);
    if (stats[c].requests != requests_before + adj_pkg::PENDING_ENTRIES) begin
      fail($sformatf("channel %0d: %0d requests during its lane reset", c, stats[c].requests - requests_before - adj_pkg::PENDING_ENTRIES));
    end
    if (stats[c].frames_sent - frames_before != adj_pkg::PENDING_ENTRIES) begin
      fail($sformatf("channel %0d: %0d of %0d responses left during the lane reset", c, stats[c].frames_sent - frames_before,
                     adj_pkg::PENDING_ENTRIES));
    end

    // the timers stand still from the reset until the link is back
    earliest = released + BUSY_TIMEOUT - (reset_cycle - first_request_cycle) - TIMER_SLACK;
    link_up();
    wait_requests(c, requests_before + 2 * adj_pkg::PENDING_ENTRIES + 1, BUSY_TIMEOUT + 3000, "after the lane reset");
    $display("channel %0d: first reissue %0d cycles after the lane reset", c, first_reissue_cycle - released);
    if (first_reissue_cycle < earliest) begin
      fail($sformatf("channel %0d: reissue %0d cycles after the lane reset, %0d cycles before its timer ran out", c,
                     first_reissue_cycle - released, earliest - first_reissue_cycle));
    end
    if (words_at_reissue != words_before) begin
      fail($sformatf("channel %0d: %0d words taken while every entry was in flight", c, words_at_reissue - words_before));
    end
    knobs[c].round_trip_ps = 180000 - 3000;
    checkpoint(1'b0);
    wait_far_idle();
    lost = stats[c].requests - requests_before - adj_pkg::PENDING_ENTRIES - 1;
    if (lost != adj_pkg::PENDING_ENTRIES) fail($sformatf("channel %0d: %0d of %0d fetches reissued", c, lost, adj_pkg::PENDING_ENTRIES));
    expect_link_counters(c, lost);
    write_register(channel_address(c, REG_TIMEOUT), 1024);
  endtask

  // A transmit reset just after the last entry is taken, while its requests are still on their way
  // to the link. Responses to the requests that got out free entries during the link hold.
  task automatic busy_transmit_reset(int c);
    int requests_before;
    int frames_before;
    int last_id;
    int words_stopped;
    int alignments;
    int requests_at_release;
    int first_issues;
    int lost;
    longint first_request_cycle;
    longint reset_cycle;
    longint aligned_cycle;
    longint earliest;
    longint start;

    busy_setup(c, requests_before, frames_before);
    fill_entries(c, last_id);
    wait_requests(c, requests_before + 1, 2000, "for the first fetch");
    first_request_cycle = cycle;
    start = cycle;
    while (!taken.exists(last_id)) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail($sformatf("channel %0d: the last entry was never taken", c));
        $finish;
      end
    end
    wait_cycles(4);

    first_response_cycle = 0;
    fork
      begin
        while (stats[c].frames_sent == frames_before) @(posedge core_clk);
        first_response_cycle = cycle;
        words_at_response = words_taken;
      end
    join_none
    alignments = stats[c].alignments;
    reset_cycle = cycle;
    transmit_reset(c, 100);
    requests_at_release = stats[c].requests;
    words_stopped = words_taken;
    wait_realign(c, alignments);
    if (stats[c].alignments == alignments) fail("no marker followed the transmit reset");
    aligned_cycle = cycle;
    if (first_response_cycle == 0 || words_taken == words_at_response) begin
      fail($sformatf("channel %0d: no word taken during the link hold, with entries free from cycle %0d", c, first_response_cycle));
    end

    // Fetches that had not left issue at once, and lost requests only when their timers run out. A
    // lost request never reached the far end, so the far end sees each of the 129 fetches once.
    wait_cycles(300);
    first_issues = stats[c].requests - requests_at_release;
    first_reissue_cycle = 0;
    fork
      begin
        while (stats[c].requests == requests_at_release + first_issues) @(posedge core_clk);
        first_reissue_cycle = cycle;
      end
    join_none
    lost = adj_pkg::PENDING_ENTRIES + 1 - (requests_at_release - requests_before) - first_issues;
    $display("cycle %0d: channel %0d aligned after its transmit reset; %0d requests out before it, %0d after, %0d lost", aligned_cycle,
             c, requests_at_release - requests_before, first_issues, lost);
    if (lost <= 0) fail($sformatf("channel %0d: no request was lost in the transmit reset, so no reissue after it is tested", c));
    link_up();
    wait_requests(c, requests_before + adj_pkg::PENDING_ENTRIES + 1, BUSY_TIMEOUT + 3000, "after the transmit reset");
    earliest = aligned_cycle - 50 + BUSY_TIMEOUT - (reset_cycle - first_request_cycle) - TIMER_SLACK;
    $display("channel %0d: first reissue %0d cycles after the far end aligned", c, first_reissue_cycle - aligned_cycle);
    if (first_reissue_cycle < earliest) begin
      fail($sformatf("channel %0d: reissue %0d cycles after the transmit reset, %0d cycles before its timer ran out", c,
                     first_reissue_cycle - aligned_cycle, earliest - first_reissue_cycle));
    end
    if (words_at_response != words_stopped) begin
      fail($sformatf("channel %0d: %0d words taken while every entry was in flight", c, words_at_response - words_stopped));
    end
    knobs[c].round_trip_ps = 180000 - 3000;
    checkpoint(1'b0);
    wait_far_idle();
    if (stats[c].requests - requests_before != adj_pkg::PENDING_ENTRIES + 1) begin
      fail($sformatf("channel %0d: %0d requests for %0d fetches", c, stats[c].requests - requests_before, adj_pkg::PENDING_ENTRIES + 1));
    end
    expect_link_counters(c, lost);
    write_register(channel_address(c, REG_TIMEOUT), 1024);
  endtask

  // A core reset with every entry of all four channels in flight. The 512 responses reach the block
  // while it drains and must leave nothing behind.
  task automatic busy_core_reset();
    int requests_before [4];
    int old_before [4];
    int frames_before [4];
    int words_before;
    longint start;

    write_all_channels(REG_TIMEOUT, 4000);
    fence();
    for (int c = 0; c < 4; c++) begin
      knobs[c].round_trip_ps = 1500000;
      requests_before[c] = stats[c].requests;
      old_before[c] = stats[c].old_sent;
      frames_before[c] = stats[c].frames_sent;
    end
    for (int i = 0; i < adj_pkg::PENDING_ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
    end
    queue_key(fresh_key(3, 1'b0), 1'b0, 0);
    repeat (8) read_expect(ADDR_ID);
    for (int c = 0; c < 4; c++) wait_requests(c, requests_before[c] + adj_pkg::PENDING_ENTRIES, 3000, "with every entry in flight");
    wait_cycles(20);
    words_before = words_taken;
    wait_cycles(200);
    if (words_taken != words_before) fail($sformatf("%0d words taken while every entry was in flight", words_taken - words_before));
    for (int c = 0; c < 4; c++) begin
      if (stats[c].frames_sent != frames_before[c]) fail($sformatf("channel %0d: a response left before the core reset", c));
    end

    words_before = words_taken;
    core_reset(30);
    for (int c = 0; c < 4; c++) knobs[c].round_trip_ps = 180000 - 3000;
    start = cycle;
    wait_cycles(DRAIN_CYCLES - 60);
    for (int c = 0; c < 4; c++) begin
      if (stats[c].old_sent - old_before[c] != adj_pkg::PENDING_ENTRIES) begin
        fail($sformatf("far end %0d: %0d of %0d responses of lost fetches sent 60 cycles before the drain ends", c,
                       stats[c].old_sent - old_before[c], adj_pkg::PENDING_ENTRIES));
      end
    end
    while (words_taken == words_before && cycle - start < DRAIN_CYCLES + 1000) @(posedge core_clk);
    $display("cycle %0d: first word taken %0d cycles after the core reset", cycle, cycle - start);
    if (cycle - start > DRAIN_CYCLES + 100) fail($sformatf("lookup_ready still 0 %0d cycles after the core reset", cycle - start));

    link_up();
    mixed_traffic();
    traffic.read_permille = 10;
    run_traffic(800);
    checkpoint(1'b1);
  endtask

  task automatic test_busy_resets();
    busy_lane_reset(2, random.range(0, 3));
    busy_transmit_reset(1);
    busy_core_reset();
  endtask

  // The far end answers in the order of arrival, with random service times, frame errors and drops,
  // then behind a slow response at the head of each channel's line.
  task automatic test_ordered_far_end();
    logic [63:0] slow [4];
    int held_before [4];

    if (!knobs[0].in_order) begin
      fail("ordered_far_end runs only with +far_in_order");
      return;
    end
    write_all_channels(REG_TIMEOUT, BUSY_TIMEOUT);
    fence();

    for (int c = 0; c < 4; c++) begin
      knobs[c].service_spread_ps = 100000;
      knobs[c].crc_permille = 15;
      knobs[c].header_permille = 5;
      knobs[c].single_permille = 40;
      knobs[c].double_permille = 20;
      knobs[c].drop_permille = 15;
      knobs[c].bogus_permille = 10;
      knobs[c].poison_enable = 1'b1;
    end
    mixed_traffic();
    traffic.poison_permille = 10;
    traffic.read_permille = 10;
    traffic.bad_decision_permille = 10;
    run_traffic(1600);
    checkpoint(1'b1);

    // A slow response leads each channel's line. The entries fill behind it, and their 127 responses
    // follow it back to back.
    for (int c = 0; c < 4; c++) begin
      knobs[c].service_spread_ps = 0;
      knobs[c].crc_permille = 0;
      knobs[c].header_permille = 0;
      knobs[c].single_permille = 0;
      knobs[c].double_permille = 0;
      knobs[c].drop_permille = 0;
      knobs[c].bogus_permille = 0;
      slow[c] = fresh_key(c, 1'b0);
      knobs[c].slow_key0 = slow[c];
      knobs[c].slow_delay0_ps = 600000;
      held_before[c] = stats[c].held_behind;
    end
    for (int c = 0; c < 4; c++) queue_key(slow[c], 1'b0, random.range(0, 40));
    for (int i = 0; i < adj_pkg::PENDING_ENTRIES + 64; i++) begin
      for (int c = 0; c < 4; c++) queue_key(fresh_key(c, 1'b0), 1'b0, random.range(0, 40));
    end
    wait_directed();
    checkpoint(1'b1);

    for (int c = 0; c < 4; c++) begin
      knobs[c].slow_key0 = '0;
      knobs[c].slow_delay0_ps = 0;
      $display("far end %0d: %0d requests, %0d on the lane pair of the one before, %0d responses held behind a later one", c,
               stats[c].requests, stats[c].pair_repeats, stats[c].held_behind);
      if (stats[c].held_behind - held_before[c] < adj_pkg::PENDING_ENTRIES - 1) begin
        fail($sformatf("far end %0d: %0d responses waited for the slow one", c, stats[c].held_behind - held_before[c]));
      end
      if (stats[c].pair_repeats == 0) fail($sformatf("far end %0d: no request arrived out of issue order", c));
    end
  endtask

  // Blocks with invalid sync bits on lanes of channel 0, then 20 fetches on that channel. Each block
  // must take the kind that its payload shows, so no fetch may fail or wait for a reissue.
  localparam int HEADER_FETCHES = 20;

  task automatic header_fault_case(string name, logic [3:0] idle_lanes, logic [3:0] marker_lanes, logic [3:0] skip_lanes);
    int faults_before;
    int requests_before;
    int data_before;
    int failed_before;
    int ids [HEADER_FETCHES];
    int unsigned seq;
    longint start;
    longint elapsed;
    logic [31:0] status_early;
    logic [31:0] status;
    logic [31:0] crc_errors;
    logic [31:0] timeouts;
    logic [31:0] stale;
    logic [31:0] failed;
    logic [31:0] lane_errors [4];
    string line;

    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(0, offset), 0);
    for (int l = 0; l < 4; l++) write_register(channel_address(0, REG_LANE_ERRORS + 8'(l)), 0);
    fence();

    // the fault leaves with the next block time that fits it
    faults_before = stats[0].header_faults;
    knobs[0].idle_fault_lanes = idle_lanes;
    knobs[0].marker_fault_lanes = marker_lanes;
    knobs[0].skip_fault_lanes = skip_lanes;
    knobs[0].fault_sync = 2'b00;
    knobs[0].header_fault++;
    start = cycle;
    while (stats[0].header_faults == faults_before) begin
      @(posedge core_clk);
      if (cycle - start > 16000) begin
        fail($sformatf("%s: never sent", name));
        $finish;
      end
    end
    $display("cycle %0d: %s sent, %0d block times before the next marker", cycle, name, stats[0].header_fault_margin);
    if (stats[0].header_fault_margin < 2048) begin
      fail($sformatf("%s: only %0d block times before the next marker", name, stats[0].header_fault_margin));
    end

    // a lane that lost its place in the grid at a marker shows at once in the deskew status
    wait_cycles(200);
    read_value(channel_address(0, REG_LINK_STATUS), status_early);

    requests_before = stats[0].requests;
    data_before = model.data_results;
    failed_before = model.failed_retired;
    traffic.either_mask[0] = 1'b1;
    for (int i = 0; i < HEADER_FETCHES; i++) ids[i] = push(key_item(fresh_key(0, 1'b0), 1'b0, random.range(0, 40)));
    traffic.either_mask[0] = 1'b0;
    start = cycle;
    for (int i = 0; i < HEADER_FETCHES; i++) wait_taken(ids[i], seq);
    fence();
    elapsed = cycle - start;
    wait_far_idle();

    read_value(channel_address(0, REG_LINK_STATUS), status);
    read_value(channel_address(0, REG_CRC_ERRORS), crc_errors);
    read_value(channel_address(0, REG_TIMEOUTS), timeouts);
    read_value(channel_address(0, REG_STALE_RESPONSES), stale);
    read_value(channel_address(0, REG_FAILED_FETCHES), failed);
    for (int l = 0; l < 4; l++) read_value(channel_address(0, REG_LANE_ERRORS + 8'(l)), lane_errors[l]);
    line = {$sformatf("%s: %0d of %0d fetches failed, %0d requests, last result after %0d cycles, ", name,
                      model.failed_retired - failed_before, HEADER_FETCHES, stats[0].requests - requests_before, elapsed),
            $sformatf("CRC_ERRORS %0d, TIMEOUTS %0d, STALE_RESPONSES %0d, FAILED_FETCHES %0d, LANE_ERRORS %0d %0d %0d %0d, ",
                      crc_errors, timeouts, stale, failed, lane_errors[0], lane_errors[1], lane_errors[2], lane_errors[3]),
            $sformatf("LINK_STATUS %03h then %03h", status_early[11:0], status[11:0])};

    // The fetches need about two round trips, against some 5,000 cycles for a fetch that fails and
    // 13,500 for a link that waits for the next marker.
    if (model.failed_retired != failed_before || model.data_results - data_before != HEADER_FETCHES ||
        stats[0].requests - requests_before != HEADER_FETCHES || elapsed > 2000 || crc_errors != 0 || timeouts != 0 ||
        stale != 0 || failed != 0 || lane_errors.sum() != 0 || status_early[11:0] != LINK_UP[11:0] || status[11:0] != LINK_UP[11:0]) begin
      fail(line);
    end else begin
      $display("%s", line);
    end
  endtask

  // Channel 0 sends markers at the interface's interval of 4,096 block times from here on, so a lane
  // that slips in the frame grid stays off it for thousands of block times. The first marker of that
  // interval is sent with invalid sync bits on lane 2 and is followed by a skip on every lane, whose
  // sync bits are invalid on lane 1. An idle on lane 1 follows early in the interval. To save a marker
  // interval the marker and skip share one case. +header_case=marker, skip or idle runs one case
  // alone, on lane 1.
  task automatic test_sync_headers();
    string only;
    int markers;
    longint start;

    if (!$value$plusargs("header_case=%s", only)) only = "";
    for (int i = 0; i < 10; i++) queue_key(fresh_key(0, 1'b0), 1'b0, random.range(0, 40));
    quiesce();
    knobs[0].marker_interval = 4096;
    markers = stats[0].markers_sent;

    case (only)
      "": header_fault_case("marker with sync bits 00 on lane 2, skip after it with sync bits 00 on lane 1", 4'b0000, 4'b0100, 4'b0010);
      "marker": header_fault_case("marker with sync bits 00 on lane 1", 4'b0000, 4'b0010, 4'b0000);
      "skip": header_fault_case("skip with sync bits 00 on lane 1 after a marker", 4'b0000, 4'b0000, 4'b0010);
      default: ;
    endcase
    if (only == "" || only == "idle") begin
      start = cycle;
      while (stats[0].markers_sent == markers) begin
        @(posedge core_clk);
        if (cycle - start > 2000) begin
          fail("far end 0 sent no marker");
          $finish;
        end
      end
      header_fault_case("idle with sync bits 00 on lane 1", 4'b0010, 4'b0000, 4'b0000);
    end
    checkpoint(1'b1);
  endtask

  // LANE_CONTROL0 of channel 0 is written, then read while lane 0 is reset. The reset starts at each
  // cycle from the read's transfer to 40 cycles after it, which covers the top's latency to the
  // partition and the handshake into the lane.
  task automatic test_lane_control_read();
    logic [15:0] address;
    lookup_item_t item;
    int unsigned seq;
    logic [31:0] written;
    logic [31:0] value;

    address = channel_address(0, REG_LANE_CONTROL);
    knobs[0].strict = 1'b0;
    for (int offset = 0; offset <= 40; offset++) begin
      written = 32'(offset % 3 + 1);
      write_register(address, written);
      fence();
      wait_cycles(30);
      item = read_item(address);
      item.checked = 1'b1;
      wait_taken(push(item), seq);
      wait_cycles(offset);
      rx_rst_n[0][0] = 1'b0;
      wait_cycles(40);
      wait_negedge();
      rx_rst_n[0][0] = 1'b1;
      wait_result(seq);
      value = model.read_data[seq];
      if (value != written) begin
        fail($sformatf("LANE_CONTROL0 read %0d after a write of %0d, lane reset %0d cycles after the read's transfer", value,
                       written, offset));
      end
    end

    // Lane 0 decoded its blocks with other settings than the far end's while the link was still
    // aligned, and they reached the frame check as data. The counters of channel 0 therefore start
    // again once the lane and the far end agree.
    write_register(address, 0);
    fence();
    knobs[0].invert_lanes[0] = 1'b0;
    knobs[0].plain_lanes[0] = 1'b0;
    lane_reset(0, 0, 40);
    link_up();
    for (logic [7:0] offset = REG_CRC_ERRORS; offset <= REG_FAILED_FETCHES; offset++) write_register(channel_address(0, offset), 0);
    for (int l = 0; l < 4; l++) write_register(channel_address(0, REG_LANE_ERRORS + 8'(l)), 0);
    fence();
    mixed_traffic();
    run_traffic(100);
    checkpoint(1'b1);
  endtask

  // main

  initial begin
    int delay_ps;
    model = new();
    failures = 0;
    armed = 1'b0;
    scan_phase = 1'b0;
    release_cycle = 0;
    last_progress = 0;
    last_taken = 0;
    offering = 1'b0;
    next_id = 0;
    words_taken = 0;
    decisions = {};
    directed = {};
    hot_keys = {};
    previous_key = '0;
    current = blank_item();
    ready_mode = READY_ALWAYS;
    ready_permille = 1000;
    result_timing = 1'b0;
    timed_results = 0;
    first_result_cycle = 0;
    last_result_cycle = 0;
    held_valid = 1'b0;
    reset_edges = 0;
    held_data = '0;
    held_seq = '0;
    for (int c = 0; c < 4; c++) for (int offset = 0; offset < 16; offset++) counter_base[c][offset] = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 150000;
    trace = $value$plusargs("trace=%d", trace_interval);
    trace_results = $test$plusargs("trace_results");
    if (trace && trace_interval <= 0) trace_interval = 2000;
    random = new(longint'(seed));
    idle_traffic();
    delay_ps = random.range(50, 400);
    for (int c = 0; c < 4; c++) knobs[c] = default_knobs(c, delay_ps);
    if (test == "deskew") deskew_knobs();
    $display("test %s seed %0d period %0.4f ns", test, seed, period_ns);

    power_on();
    link_up();
    case (test)
      "workload": test_workload();
      "merge": test_merge();
      // The sign-off bench takes twelve runs at most, so the sync header and lane register checks also
      // run at the end of the deskew and config runs.
      "config": begin
        test_config();
        test_lane_control_read();
      end
      "errors": test_errors();
      "deskew": begin
        test_deskew();
        test_sync_headers();
      end
      "core_reset": test_core_reset();
      "link_resets": test_link_resets();
      "transmit_reset_traffic": test_transmit_reset_traffic();
      "entries": test_entries();
      "timeout_edge": test_timeout_edge();
      "busy_resets": test_busy_resets();
      "ordered_far_end": test_ordered_far_end();
      "sync_headers": test_sync_headers();
      "lane_control_read": test_lane_control_read();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (test == "config") scan_shift();

    for (int c = 0; c < 4; c++) begin
      if (stats[c].strict_faults != 0) fail($sformatf("far end %0d saw %0d faults on the transmit lanes", c, stats[c].strict_faults));
      if (knobs[c].in_order && stats[c].order_faults != 0) begin
        fail($sformatf("far end %0d sent %0d responses ahead of earlier requests", c, stats[c].order_faults));
      end
    end
    if (model.errors != 0 && failures == 0) fail(model.message);
    $display("%0d words: %0d results, %0d with data, %0d reads, %0d retired silently, %0d failed",
             words_taken, model.results, model.data_results, model.read_results, model.silent_retired, model.failed_retired);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
