`timescale 1ns/1ps
module far_end
  import ref_model::*;
#(
  parameter int CHANNEL = 0,
  parameter bit TRACE = 1'b0
) (
  input  far_knobs_t knobs,
  output far_stats_t stats,
  output logic [3:0] rx_clk,
  output logic [3:0][31:0] rx_data,
  output logic tx_clk,
  input  logic [3:0][31:0] tx_data
);

  localparam longint NOMINAL_PERIOD_FS = 1137656;
  localparam int LEAD_BLOCKS = 3;
  localparam int RING_WORDS = 1024;
  localparam int SKEW_WORDS = 16;
  localparam int ENTRIES = 128;
  localparam longint MARKER_SPREAD_PS = 40000;

  typedef enum int {
    RESPONSE_GOOD,
    RESPONSE_SINGLE,
    RESPONSE_DOUBLE,
    RESPONSE_POISON,
    RESPONSE_CRC,
    RESPONSE_HEADER,
    RESPONSE_LATE,
    RESPONSE_BOGUS,
    RESPONSE_OLD
  } response_kind_t;

  typedef struct {
    longint due_ps;
    longint request_ps;
    logic [191:0] frame;
    response_kind_t kind;
    bit waiting;
    bit wait_reissue;
    int wait_entry;
    logic [63:0] wait_key;
    int arrival;
  } response_t;

  typedef struct {
    block_kind_t kind;
    logic [63:0] payload;
    longint stamp_ps;
    logic [63:0] key;
    bit bad_sync;
    int skips;
    bit bad_skip;
  } lane_block_t;

  typedef struct {
    bit valid;
    bit open;
    logic [63:0] key;
    int attempts;
    bit generation_unknown;
    logic [8:0] generation;
  } entry_t;

  random_source random;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint period_fs(int ppm);
    return (NOMINAL_PERIOD_FS * 1000000 + (1000000 + ppm) / 2) / (1000000 + ppm);
  endfunction

  // clocks

  logic lane_clock [4];
  logic transmit_clock;
  logic [31:0] lane_word [4];

  for (genvar l = 0; l < 4; l++) begin : lane
    assign rx_clk[l] = lane_clock[l];
    assign rx_data[l] = lane_word[l];

    initial begin
      longint ideal_fs;
      longint previous_ps;
      longint next_ps;
      longint period;
      bit high_half;
      lane_clock[l] = 1'b0;
      high_half = 1'b0;
      ideal_fs = 0;
      #(2ps);
      forever begin
        period = period_fs(int'(knobs.lane_ppm[l]));
        previous_ps = (ideal_fs + 500) / 1000;
        ideal_fs += high_half ? period - period / 2 : period / 2;
        next_ps = (ideal_fs + 500) / 1000;
        #((next_ps - previous_ps) * 1ps);
        lane_clock[l] = ~lane_clock[l];
        high_half = ~high_half;
      end
    end

    // receive data changes between the knob limits after the rising edge
    initial begin
      logic [31:0] word;
      int delay_ps;
      lane_word[l] = '0;
      forever begin
        @(posedge lane_clock[l]);
        word = next_lane_word(l);
        delay_ps = random.range(knobs.data_delay_min_ps, knobs.data_delay_max_ps);
        #(delay_ps * 1ps);
        lane_word[l] = word;
      end
    end
  end

  assign tx_clk = transmit_clock;

  initial begin
    longint ideal_fs;
    longint previous_ps;
    longint next_ps;
    longint period;
    bit high_half;
    transmit_clock = 1'b0;
    high_half = 1'b0;
    ideal_fs = 0;
    #(2ps);
    forever begin
      period = period_fs(int'(knobs.tx_ppm));
      previous_ps = (ideal_fs + 500) / 1000;
      ideal_fs += high_half ? period - period / 2 : period / 2;
      next_ps = (ideal_fs + 500) / 1000;
      #((next_ps - previous_ps) * 1ps);
      transmit_clock = ~transmit_clock;
      high_half = ~high_half;
    end
  end

  // state

  response_t normal_queue [$];
  response_t held_queue [$];
  entry_t entries [ENTRIES];
  int last_epoch;
  int burst_seen;
  bit generations_dropped;
  int burst_left;

  lane_block_t lane_queue [4][$];
  logic [127:0] serial_bits [4];
  int serial_count [4];
  int skip_pending [4];
  bit bad_skip_next [4];
  int fault_seen;
  logic [3:0] idle_fault_pending;
  logic [3:0] marker_fault_pending;
  logic [3:0] skip_fault_pending;
  logic [57:0] scrambler [4];
  logic [31:0] skew_line [4][SKEW_WORDS];
  int skew_index [4];
  longint block_index;
  longint next_marker;
  logic [191:0] frame_bits;
  int frame_position;
  int gap_left;

  logic [31:0] ring [4][RING_WORDS];
  longint ring_time [4][RING_WORDS];
  longint words_in [4];
  longint check_position [4][66];
  int run_length [4][66];
  longint run_start [4][66];
  bit locked [4];
  longint process_position [4];
  int window_count [4];
  int invalid_count [4];
  logic [57:0] descrambler [4];
  lane_block_t deskew_queue [4][$];
  bit aligned;
  int sweep_position;
  int request_position;
  int request_lane;
  logic [63:0] request_high;
  longint request_ps;
  int arrivals;
  int last_pair;
  int last_arrival_sent;
  longint latest_due_sent_ps;
  logic [63:0] frame_key;

  // With TRACE set, the far end keeps for every key the arrival of its latest request and the time
  // that the first word of its response reached the receive pins, for a bench that splits latencies.
  longint request_seen_ps [logic [63:0]];
  longint response_seen_ps [logic [63:0]];

  initial begin
    random = new(CHANNEL + 1);
    stats = '0;
    stats.round_trip_min_ps = 64'h7FFFFFFFFFFFFFFF;
    normal_queue = {};
    held_queue = {};
    for (int e = 0; e < ENTRIES; e++) entries[e] = '{default: 0};
    last_epoch = 0;
    burst_seen = 0;
    generations_dropped = 1'b0;
    burst_left = 0;
    block_index = 0;
    next_marker = 0;
    fault_seen = 0;
    idle_fault_pending = '0;
    marker_fault_pending = '0;
    skip_fault_pending = '0;
    frame_bits = '0;
    frame_key = '0;
    frame_position = 0;
    gap_left = 0;
    aligned = 1'b0;
    sweep_position = 0;
    request_position = 0;
    request_lane = 0;
    request_high = '0;
    request_ps = 0;
    arrivals = 0;
    last_pair = -1;
    last_arrival_sent = -1;
    latest_due_sent_ps = 0;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l] = {};
      deskew_queue[l] = {};
      serial_bits[l] = '0;
      serial_count[l] = 0;
      skip_pending[l] = 0;
      bad_skip_next[l] = 1'b0;
      scrambler[l] = '0;
      descrambler[l] = '0;
      skew_index[l] = 0;
      for (int i = 0; i < SKEW_WORDS; i++) skew_line[l][i] = '0;
      for (int i = 0; i < RING_WORDS; i++) begin
        ring[l][i] = '0;
        ring_time[l][i] = 0;
      end
      words_in[l] = 0;
      for (int o = 0; o < 66; o++) begin
        check_position[l][o] = o;
        run_length[l][o] = 0;
        run_start[l][o] = o;
      end
      locked[l] = 1'b0;
      process_position[l] = 0;
      window_count[l] = 0;
      invalid_count[l] = 0;
    end
    #(1ps);
    random = new(longint'(knobs.seed) * 4 + CHANNEL + 1);
    next_marker = knobs.first_marker;
    for (int i = 0; i <= LEAD_BLOCKS; i++) build_block_time();
  end

  function automatic void fault(string text);
    stats.faults++;
    if (knobs.strict) begin
      stats.strict_faults++;
      $display("far end %0d: %s at %0t", CHANNEL, text, $realtime);
    end
  endfunction

  // transmit side of the far end (receive lanes of the block)

  function automatic int deepest_queue();
    int depth;
    depth = 0;
    for (int l = 0; l < 4; l++) if (lane_queue[l].size() > depth) depth = lane_queue[l].size();
    return depth;
  endfunction

  function automatic longint block_time_ps();
    return NOMINAL_PERIOD_FS * 66 / 32 / 1000;
  endfunction

  // the earliest due response, or -1
  function automatic int pick_held(longint horizon_ps);
    int best;
    best = -1;
    foreach (held_queue[i]) begin
      if (held_queue[i].due_ps <= horizon_ps) begin
        if (best < 0 || held_queue[i].due_ps < held_queue[best].due_ps) best = i;
      end
    end
    return best;
  endfunction

  function automatic void count_sent(response_t response);
    stats.frames_sent++;
    case (response.kind)
      RESPONSE_GOOD: stats.good_sent++;
      RESPONSE_SINGLE: begin
        stats.good_sent++;
        stats.single_sent++;
      end
      RESPONSE_DOUBLE: stats.double_sent++;
      RESPONSE_POISON: stats.poison_sent++;
      RESPONSE_CRC: stats.crc_sent++;
      RESPONSE_HEADER: stats.header_sent++;
      RESPONSE_LATE: stats.late_sent++;
      RESPONSE_BOGUS: stats.bogus_sent++;
      RESPONSE_OLD: stats.old_sent++;
      default: ;
    endcase
  endfunction

  function automatic void next_stream_word(int slots_left, output block_kind_t kind,
                                           output logic [63:0] payload, output longint stamp_ps);
    longint horizon_ps;
    int held;
    response_t response;
    bit found;
    stamp_ps = 0;
    kind = BLOCK_DATA;
    if (frame_position > 0) begin
      payload = frame_position == 1 ? frame_bits[127:64] : frame_bits[63:0];
      frame_position = (frame_position + 1) % 3;
      if (frame_position == 0 && random.chance(knobs.gap_permille)) begin
        gap_left = random.range(1, knobs.gap_max_words);
      end
      return;
    end
    kind = BLOCK_IDLE;
    payload = IDLE_PAYLOAD;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (slots_left < 3) return;

    // a frame reaches the pins about LEAD_BLOCKS block times after it is built
    horizon_ps = now_ps() + LEAD_BLOCKS * block_time_ps();
    found = 1'b0;
    if (knobs.in_order) begin
      if (normal_queue.size() > 0 && normal_queue[0].due_ps <= horizon_ps && !normal_queue[0].waiting) begin
        response = normal_queue.pop_front();
        found = 1'b1;
      end
    end else begin
      held = pick_held(horizon_ps);
      if (normal_queue.size() > 0 && normal_queue[0].due_ps <= horizon_ps &&
          (held < 0 || normal_queue[0].due_ps <= held_queue[held].due_ps)) begin
        response = normal_queue.pop_front();
        found = 1'b1;
      end else if (held >= 0) begin
        response = held_queue[held];
        held_queue.delete(held);
        found = 1'b1;
      end
    end
    if (!found) return;

    // order of the responses against the arrival of their requests
    if (response.arrival < last_arrival_sent) stats.order_faults++;
    if (response.due_ps < latest_due_sent_ps) stats.held_behind++;
    last_arrival_sent = response.arrival;
    if (response.due_ps > latest_due_sent_ps) latest_due_sent_ps = response.due_ps;

    count_sent(response);
    frame_bits = response.frame;
    frame_position = 1;
    kind = BLOCK_DATA;
    payload = frame_bits[191:128];
    stamp_ps = response.request_ps;
    frame_key = response.wait_key;
  endfunction

  function automatic lane_block_t blank_block();
    lane_block_t block;
    block.kind = BLOCK_IDLE;
    block.payload = IDLE_PAYLOAD;
    block.stamp_ps = 0;
    block.key = '0;
    block.bad_sync = 1'b0;
    block.skips = 0;
    block.bad_skip = 1'b0;
    return block;
  endfunction

  // A new fault number arms invalid sync bits for the lanes in the masks: on the next block time of
  // four idles, on the next marker, or on the first skip after the next marker. The skip case adds
  // one skip after that marker on every lane.
  function automatic void build_block_time();
    lane_block_t block;
    lane_block_t blocks [4];
    longint slots;
    bit all_idle;
    block = blank_block();
    if (knobs.header_fault != fault_seen) begin
      fault_seen = knobs.header_fault;
      idle_fault_pending = knobs.idle_fault_lanes;
      marker_fault_pending = knobs.marker_fault_lanes;
      skip_fault_pending = knobs.skip_fault_lanes;
    end
    if (block_index == next_marker) begin
      if (frame_position != 0) $display("far end %0d: frame cut by a marker", CHANNEL);
      for (int l = 0; l < 4; l++) begin
        block.kind = BLOCK_MARKER;
        block.payload = {MARKER_HIGH, 8'(l), MARKER_LOW};
        block.bad_sync = marker_fault_pending[l];
        block.skips = skip_fault_pending != 0;
        block.bad_skip = skip_fault_pending[l];
        lane_queue[l].push_back(block);
      end
      stats.markers_sent++;
      next_marker += knobs.marker_interval > 0 ? knobs.marker_interval : 4096;
      if (marker_fault_pending != 0 || skip_fault_pending != 0) stats.header_fault_margin = int'(next_marker - block_index);
      marker_fault_pending = '0;
      skip_fault_pending = '0;
      block_index++;
      return;
    end
    all_idle = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      blocks[slot] = blank_block();
      slots = (next_marker - block_index) * 4 - slot;
      next_stream_word(slots > 1000 ? 1000 : int'(slots), blocks[slot].kind, blocks[slot].payload, blocks[slot].stamp_ps);
      blocks[slot].key = frame_key;
      if (blocks[slot].kind != BLOCK_IDLE) all_idle = 1'b0;
    end
    if (all_idle && idle_fault_pending != 0) begin
      for (int l = 0; l < 4; l++) blocks[l].bad_sync = idle_fault_pending[l];
      stats.header_fault_margin = int'(next_marker - block_index);
      idle_fault_pending = '0;
    end
    for (int slot = 0; slot < 4; slot++) lane_queue[slot].push_back(blocks[slot]);
    block_index++;
  endfunction

  function automatic logic [65:0] next_lane_block(int l);
    lane_block_t block;
    logic [63:0] payload;
    logic [57:0] state;
    logic [1:0] sync;
    longint word_ps;
    if (skip_pending[l] > 0) begin
      skip_pending[l]--;
      stats.skips_sent++;
      if (bad_skip_next[l]) begin
        bad_skip_next[l] = 1'b0;
        stats.header_faults++;
        return {SKIP_PAYLOAD, knobs.fault_sync};
      end
      return {SKIP_PAYLOAD, SYNC_CONTROL};
    end
    if (lane_queue[l].size() == 0) begin
      stats.underflows++;
      build_block_time();
    end
    block = lane_queue[l].pop_front();
    while (deepest_queue() <= LEAD_BLOCKS) build_block_time();
    if (block.stamp_ps != 0) begin
      word_ps = NOMINAL_PERIOD_FS / 1000;
      record_round_trip(now_ps() + word_ps * (1 + knobs.skew_words[l]) - block.stamp_ps);
      if (TRACE) response_seen_ps[block.key] = now_ps() + word_ps * (1 + knobs.skew_words[l]);
    end
    if (block.bad_sync) stats.header_faults++;
    case (block.kind)
      BLOCK_MARKER: begin
        // a lane that runs ahead of the slowest one waits with skips
        skip_pending[l] = lane_queue[l].size() < LEAD_BLOCKS ? LEAD_BLOCKS - lane_queue[l].size() : 0;
        if (random.chance(knobs.extra_skip_permille)) skip_pending[l] += random.range(1, 2);
        skip_pending[l] += block.skips;
        bad_skip_next[l] = block.bad_skip;
        return {block.payload, block.bad_sync ? knobs.fault_sync : SYNC_CONTROL};
      end
      default: begin
        payload = block.payload;
        if (!knobs.plain_lanes[l]) begin
          state = scrambler[l];
          payload = scramble(payload, state);
          scrambler[l] = state;
        end
        sync = block.kind == BLOCK_DATA ? SYNC_DATA : SYNC_CONTROL;
        return {payload, block.bad_sync ? knobs.fault_sync : sync};
      end
    endcase
  endfunction

  function automatic void record_round_trip(longint round_trip_ps);
    if (round_trip_ps < stats.round_trip_min_ps) stats.round_trip_min_ps = round_trip_ps;
    if (round_trip_ps > stats.round_trip_max_ps) stats.round_trip_max_ps = round_trip_ps;
  endfunction

  function automatic logic [31:0] next_lane_word(int l);
    logic [65:0] block;
    logic [31:0] word;
    logic [31:0] delayed;
    int skew;
    check_epoch();
    while (serial_count[l] < 32) begin
      block = next_lane_block(l);
      if (knobs.bad_sync_lanes[l]) block[1:0] = 2'b00;

      // a burst of invalid sync headers on one lane, started by a new burst number
      if (l == knobs.sync_burst_lane) begin
        if (knobs.sync_burst != burst_seen) begin
          burst_seen = knobs.sync_burst;
          burst_left = knobs.sync_burst_blocks;
        end
        if (burst_left > 0) begin
          block[1:0] = 2'b00;
          burst_left--;
        end
      end
      serial_bits[l] |= 128'(block) << serial_count[l];
      serial_count[l] += 66;
    end
    word = serial_bits[l][31:0];
    serial_bits[l] >>= 32;
    serial_count[l] -= 32;
    skew = int'(knobs.skew_words[l]);
    if (skew > SKEW_WORDS - 1) skew = SKEW_WORDS - 1;
    skew_line[l][skew_index[l]] = word;
    delayed = skew_line[l][(skew_index[l] + SKEW_WORDS - skew) % SKEW_WORDS];
    skew_index[l] = (skew_index[l] + 1) % SKEW_WORDS;
    update_pending();
    return knobs.invert_lanes[l] ? ~delayed : delayed;
  endfunction

  function automatic void update_pending();
    stats.pending = normal_queue.size() + held_queue.size() + (frame_position != 0 ? 1 : 0);
  endfunction

  // a core reset of the block: its old responses arrive spread over the drain window
  function automatic void check_epoch();
    response_t response;
    if (knobs.epoch == last_epoch) return;
    last_epoch = knobs.epoch;
    for (int e = 0; e < ENTRIES; e++) entries[e] = '{default: 0};
    if (knobs.in_order) begin
      foreach (normal_queue[i]) begin
        normal_queue[i].kind = RESPONSE_OLD;
        normal_queue[i].waiting = 1'b0;
        normal_queue[i].due_ps = knobs.old_start_ps + (knobs.old_end_ps - knobs.old_start_ps) * i / normal_queue.size();
      end
      return;
    end
    while (normal_queue.size() > 0) begin
      response = normal_queue.pop_front();
      held_queue.push_back(response);
    end
    foreach (held_queue[i]) begin
      held_queue[i].kind = RESPONSE_OLD;
      held_queue[i].waiting = 1'b0;
      held_queue[i].due_ps = knobs.old_start_ps +
                             longint'(random.range(0, int'((knobs.old_end_ps - knobs.old_start_ps) / 1000))) * 1000;
    end
  endfunction

  // receive side of the far end (transmit lanes of the block)

  function automatic logic [65:0] bits_at(int l, longint position);
    logic [127:0] chunk;
    longint word;
    int offset;
    word = position >> 5;
    offset = int'(position & 31);
    chunk = {ring[l][(word + 3) % RING_WORDS], ring[l][(word + 2) % RING_WORDS],
             ring[l][(word + 1) % RING_WORDS], ring[l][word % RING_WORDS]};
    return 66'(chunk >> offset);
  endfunction

  // every bit offset is tracked, and lock replays the run that gave it, so a
  // marker sent right after a transmit reset is not lost during the search
  function automatic void try_lock(int l);
    int best;
    longint oldest;
    best = -1;
    for (int o = 0; o < 66; o++) begin
      if (run_length[l][o] >= 64 && (best < 0 || run_length[l][o] > run_length[l][best])) best = o;
    end
    if (best < 0) return;
    // A strict far end passes on only the blocks after the 64th valid header, as a receiver built
    // to the interface does, so it can align only on a marker that comes after its lock.
    if (knobs.strict_lock) begin
      process_position[l] = check_position[l][best];
    end else begin
      oldest = (words_in[l] - RING_WORDS + 4) * 32;
      process_position[l] = run_start[l][best];
      while (process_position[l] < oldest) process_position[l] += 66;
    end
    locked[l] = 1'b1;
    window_count[l] = 0;
    invalid_count[l] = 0;
    descrambler[l] = '0;
  endfunction

  function automatic void lose_lock(int l);
    locked[l] = 1'b0;
    last_pair = -1;
    stats.lock_losses++;
    if (aligned) fault($sformatf("transmit lane %0d lost lock", l));
    aligned = 1'b0;
    stats.aligned = 0;
    for (int k = 0; k < 4; k++) deskew_queue[k] = {};
  endfunction

  function automatic void process_blocks(int l);
    logic [65:0] block;
    logic [63:0] payload;
    lane_block_t decoded;
    logic [57:0] state;
    longint total;
    total = words_in[l] * 32;
    while (locked[l] && process_position[l] + 66 <= total) begin
      block = bits_at(l, process_position[l]);
      decoded.stamp_ps = ring_time[l][((process_position[l] + 65) >> 5) % RING_WORDS];
      process_position[l] += 66;
      if (block[0] == block[1]) invalid_count[l]++;
      window_count[l]++;
      if (invalid_count[l] >= 16) begin
        lose_lock(l);
        try_lock(l);
        continue;
      end
      if (window_count[l] == 64) begin
        window_count[l] = 0;
        invalid_count[l] = 0;
      end
      payload = block[65:2];
      if (block[0] == block[1] || block[1:0] == SYNC_DATA) begin
        decoded.kind = BLOCK_DATA;
        state = descrambler[l];
        decoded.payload = descramble(payload, state);
        descrambler[l] = state;
      end else if (payload[63:16] == MARKER_HIGH && payload[7:0] == MARKER_LOW) begin
        decoded.kind = BLOCK_MARKER;
        decoded.payload = payload;
      end else if (payload == SKIP_PAYLOAD) begin
        continue;
      end else begin
        decoded.kind = BLOCK_IDLE;
        state = descrambler[l];
        decoded.payload = descramble(payload, state);
        descrambler[l] = state;
      end
      deskew_queue[l].push_back(decoded);
    end
  endfunction

  function automatic void receive_word(int l, logic [31:0] word, longint time_ps);
    longint total;
    logic [1:0] sync;
    if ($isunknown(word)) word = '0;
    ring[l][words_in[l] % RING_WORDS] = word;
    ring_time[l][words_in[l] % RING_WORDS] = time_ps;
    words_in[l]++;
    total = words_in[l] * 32;
    for (int o = 0; o < 66; o++) begin
      while (check_position[l][o] + 66 <= total) begin
        sync = 2'(bits_at(l, check_position[l][o]));
        if (sync == SYNC_DATA || sync == SYNC_CONTROL) begin
          if (run_length[l][o] == 0) run_start[l][o] = check_position[l][o];
          run_length[l][o]++;
        end else begin
          run_length[l][o] = 0;
        end
        check_position[l][o] += 66;
      end
    end
    if (!locked[l]) try_lock(l);
    process_blocks(l);
  endfunction

  function automatic void deskew();
    lane_block_t blocks [4];
    int markers;
    logic [1:0] oldest;
    longint newest;
    bit ready;
    forever begin
      // the four head markers must be one marker, so a lane that waited
      // through a later lane's lock search drops its older marker
      if (!aligned) begin
        ready = 1'b1;
        for (int l = 0; l < 4; l++) begin
          while (deskew_queue[l].size() > 0 && deskew_queue[l][0].kind != BLOCK_MARKER) void'(deskew_queue[l].pop_front());
          if (deskew_queue[l].size() == 0 || !locked[l]) ready = 1'b0;
        end
        if (!ready) return;
        oldest = 0;
        for (int l = 1; l < 4; l++) if (deskew_queue[l][0].stamp_ps < deskew_queue[oldest][0].stamp_ps) oldest = 2'(l);
        newest = deskew_queue[0][0].stamp_ps;
        for (int l = 1; l < 4; l++) if (deskew_queue[l][0].stamp_ps > newest) newest = deskew_queue[l][0].stamp_ps;
        if (newest - deskew_queue[oldest][0].stamp_ps > MARKER_SPREAD_PS) begin
          void'(deskew_queue[oldest].pop_front());
          continue;
        end
        aligned = 1'b1;
        stats.aligned = 1;
        stats.alignments++;
      end
      for (int l = 0; l < 4; l++) if (deskew_queue[l].size() == 0) return;
      markers = 0;
      for (int l = 0; l < 4; l++) begin
        blocks[l] = deskew_queue[l].pop_front();
        if (blocks[l].kind == BLOCK_MARKER) markers++;
      end
      if (markers == 4) begin
        oldest = 0;
        for (int l = 1; l < 4; l++) if (blocks[l].stamp_ps < blocks[oldest].stamp_ps) oldest = 2'(l);
        newest = blocks[0].stamp_ps;
        for (int l = 1; l < 4; l++) if (blocks[l].stamp_ps > newest) newest = blocks[l].stamp_ps;
        // the four markers must end in the same transmit word
        if (newest != blocks[oldest].stamp_ps) begin
          fault($sformatf("markers %0d ps apart on the transmit lanes", newest - blocks[oldest].stamp_ps));
        end
        for (int l = 0; l < 4; l++) begin
          if (blocks[l].payload[15:8] != 8'(l)) fault($sformatf("marker on lane %0d names lane %0d", l, blocks[l].payload[15:8]));
        end
        if (request_position != 0) fault("request cut by a marker");
        request_position = 0;
      end else if (markers != 0) begin
        fault("markers not in one block time");
        aligned = 1'b0;
        stats.aligned = 0;
        request_position = 0;
      end else begin
        for (int l = 0; l < 4; l++) begin
          if (blocks[l].kind == BLOCK_DATA) stream_word(blocks[l].payload, blocks[l].stamp_ps, l);
        end
      end
    end
  endfunction

  function automatic void stream_word(logic [63:0] word, longint stamp_ps, int l);
    if (request_position == 0) begin
      request_high = word;
      request_lane = l;
      request_position = 1;
      return;
    end
    request_position = 0;
    handle_request({request_high, word}, stamp_ps, request_lane / 2);
  endfunction

  // requests and responses

  function automatic void handle_request(logic [127:0] request, longint stamp_ps, int pair);
    logic [15:0] tag;
    logic [63:0] key;
    int entry;
    int attempt;
    bit reissue;
    response_t response;
    logic [136:0] codeword;
    int pick;
    int limit [7];
    int first;
    int second;

    if (request[127:120] != REQUEST_HEADER || request[39:32] != 0 ||
        request[31:0] != crc32(192'(request >> 32), 96)) begin
      fault($sformatf("bad request %032h", request));
      return;
    end
    tag = request[119:104];
    key = request[103:40];
    entry = tag[6:0];
    stats.requests++;
    if (TRACE) request_seen_ps[key] = stamp_ps;
    if (channel_of(key, knobs.hash_seed) != CHANNEL) fault($sformatf("key %016h hashes to another channel", key));

    // The block puts requests on the two lane pairs in turn, so two requests in a row on one pair
    // mean that a request reached the far end out of issue order.
    if (pair == last_pair) stats.pair_repeats++;
    last_pair = pair;

    // The generation advances by one at every issue of an entry and restarts from 0 at a core
    // reset. A request lost during a reset would break the count, so it is not judged then.
    if (!knobs.strict) begin
      entries[entry].generation_unknown = 1'b1;
    end else if (!entries[entry].generation_unknown && tag[15:7] != entries[entry].generation + 9'd1) begin
      fault($sformatf("entry %0d issued with generation %0d after %0d", entry, tag[15:7], entries[entry].generation));
    end
    entries[entry].generation_unknown = !knobs.strict;
    entries[entry].generation = tag[15:7];

    reissue = entries[entry].valid && entries[entry].open && entries[entry].key == key;
    attempt = reissue ? entries[entry].attempts + 1 : 0;
    if (reissue) stats.reissues++;
    entries[entry].valid = 1'b1;
    entries[entry].open = 1'b1;
    entries[entry].key = key;
    entries[entry].attempts = attempt;

    // a held late response is let go while the next issue of its entry is in
    // flight: the reissue of the same key, or a new fetch of another key
    foreach (held_queue[i]) held_queue[i] = release_late(held_queue[i], entry, key, reissue, stamp_ps);
    foreach (normal_queue[i]) normal_queue[i] = release_late(normal_queue[i], entry, key, reissue, stamp_ps);

    response.arrival = arrivals++;
    response.request_ps = stamp_ps;
    response.due_ps = stamp_ps + knobs.round_trip_ps;
    response.waiting = 1'b0;
    response.wait_reissue = 1'b0;
    response.wait_entry = entry;
    response.wait_key = key;
    response.kind = RESPONSE_GOOD;
    codeword = secded_encode(adjacency(key));

    if (knobs.poison_enable && key_poisoned(key)) begin
      response.kind = RESPONSE_POISON;
      if (attempt >= knobs.max_reissues) begin
        entries[entry].open = 1'b0;
        stats.failed_fetches++;
      end
    end else if (attempt == 0) begin
      pick = random.range(0, 999);
      limit[0] = knobs.crc_permille;
      limit[1] = limit[0] + knobs.header_permille;
      limit[2] = limit[1] + knobs.single_permille;
      limit[3] = limit[2] + knobs.double_permille;
      limit[4] = limit[3] + knobs.drop_permille;
      limit[5] = limit[4] + knobs.late_permille;
      limit[6] = limit[5] + knobs.reuse_late_permille;
      if (pick < limit[0]) response.kind = RESPONSE_CRC;
      else if (pick < limit[1]) response.kind = RESPONSE_HEADER;
      else if (pick < limit[2]) response.kind = RESPONSE_SINGLE;
      else if (pick < limit[3]) response.kind = RESPONSE_DOUBLE;
      else if (pick < limit[4]) begin
        stats.dropped++;
        update_pending();
        return;
      end else if (pick < limit[5]) begin
        response.kind = RESPONSE_LATE;
        response.waiting = 1'b1;
        response.wait_reissue = 1'b1;
      end else if (pick < limit[6]) begin
        response.kind = RESPONSE_LATE;
        response.waiting = 1'b1;
      end
    end
    if (response.kind == RESPONSE_GOOD || response.kind == RESPONSE_SINGLE) entries[entry].open = 1'b0;

    case (response.kind)
      RESPONSE_SINGLE: begin
        first = random.range(0, 136);
        if (knobs.sweep_singles) begin
          first = sweep_position;
          sweep_position = (sweep_position + 1) % 137;
        end
        codeword[first] ^= 1'b1;
      end
      RESPONSE_DOUBLE, RESPONSE_POISON: begin
        first = random.range(0, 136);
        second = (first + random.range(1, 136)) % 137;
        codeword[first] ^= 1'b1;
        codeword[second] ^= 1'b1;
      end
      RESPONSE_LATE: codeword = secded_encode(~adjacency(key));
      default: ;
    endcase
    response.frame = response_frame(tag, codeword);
    if (response.kind == RESPONSE_CRC) begin
      first = random.range(0, 31);
      response.frame[first] ^= 1'b1;
    end
    if (response.kind == RESPONSE_HEADER) begin
      response.frame[191:185] ^= 7'(random.range(1, 127));
      response.frame[31:0] = crc32(response.frame >> 32, 160);
    end

    // an in-order far end answers every request in turn, so a slow response holds back the rest
    if (response.kind == RESPONSE_LATE) response.due_ps += knobs.late_delay_ps;
    else if (key == knobs.slow_key0 && knobs.slow_delay0_ps > 0) response.due_ps += knobs.slow_delay0_ps;
    else if (key == knobs.slow_key1 && knobs.slow_delay1_ps > 0) response.due_ps += knobs.slow_delay1_ps;
    else if (knobs.service_spread_ps > 0) response.due_ps += random.range(0, knobs.service_spread_ps);
    if (knobs.in_order || response.due_ps == stamp_ps + knobs.round_trip_ps) normal_queue.push_back(response);
    else held_queue.push_back(response);

    // a response that no fetch can use: an entry beyond the pending table where the tag has one,
    // else this request's entry with its generation half the count away, which it cannot reach
    // within the round trip
    if (knobs.bogus_permille > 0 && random.chance(knobs.bogus_permille)) begin
      response.kind = RESPONSE_BOGUS;
      response.waiting = 1'b0;
      response.due_ps = stamp_ps + knobs.round_trip_ps / 2;
      if (adj_pkg::PENDING_ENTRIES < ENTRIES)
        tag = {9'(random.range(0, 511)), 7'(random.range(adj_pkg::PENDING_ENTRIES, ENTRIES - 1))};
      else
        tag = {tag[15:7] ^ 9'h100, tag[6:0]};
      response.frame = response_frame(tag, secded_encode(~adjacency(key)));
      if (knobs.in_order) normal_queue.push_back(response);
      else held_queue.push_back(response);
    end
    update_pending();
  endfunction

  function automatic response_t release_late(response_t held, int entry, logic [63:0] key, bit reissue, longint stamp_ps);
    if (held.waiting && held.wait_entry == entry &&
        (held.wait_reissue ? reissue && held.wait_key == key : !reissue && held.wait_key != key)) begin
      held.waiting = 1'b0;
      if (stamp_ps + knobs.round_trip_ps / 4 < held.due_ps) held.due_ps = stamp_ps + knobs.round_trip_ps / 4;
    end
    return held;
  endfunction

  // the block launches its transmit words on the rising edge; they are taken
  // on the falling edge to stay clear of it
  always @(negedge transmit_clock) begin
    longint time_ps;
    time_ps = now_ps();
    for (int l = 0; l < 4; l++) receive_word(l, tx_data[l], time_ps);
    deskew();
    check_epoch();

    // requests lost to a reset leave gaps in the generations
    if (!knobs.strict && !generations_dropped) begin
      for (int e = 0; e < ENTRIES; e++) entries[e].generation_unknown = 1'b1;
    end
    generations_dropped = !knobs.strict;
  end

endmodule
