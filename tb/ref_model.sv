`timescale 1ns/1ps
package ref_model;

  // link constants
  localparam logic [47:0] MARKER_HIGH = 48'hA5C30F965A3C;
  localparam logic [7:0] MARKER_LOW = 8'h4B;
  localparam logic [63:0] SKIP_PAYLOAD = 64'h3C3C3C3C3C3C3C55;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h000000000000001E;
  localparam logic [7:0] REQUEST_HEADER = 8'hA1;
  localparam logic [6:0] FRAME_HEADER = 7'h51;
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  typedef enum logic [1:0] {
    BLOCK_DATA,
    BLOCK_IDLE,
    BLOCK_MARKER,
    BLOCK_SKIP
  } block_kind_t;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h52414A01;
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_HASH_SEED = 16'h001;
  localparam logic [15:0] ADDR_PROTOCOL_ERRORS = 16'h002;
  localparam logic [15:0] ADDR_FAILED_RESULTS = 16'h003;
  localparam logic [15:0] ADDR_IN_FLIGHT = 16'h004;

  localparam logic [7:0] REG_TIMEOUT = 8'h00;
  localparam logic [7:0] REG_MAX_REISSUES = 8'h01;
  localparam logic [7:0] REG_DRAIN_TIME = 8'h02;
  localparam logic [7:0] REG_REALIGN_LIMIT = 8'h03;
  localparam logic [7:0] REG_LINK_STATUS = 8'h04;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h05;
  localparam logic [7:0] REG_CORRECTED = 8'h06;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h07;
  localparam logic [7:0] REG_STALE_RESPONSES = 8'h08;
  localparam logic [7:0] REG_TIMEOUTS = 8'h09;
  localparam logic [7:0] REG_FAILED_FETCHES = 8'h0A;
  localparam logic [7:0] REG_LANE_CONTROL = 8'h10;
  localparam logic [7:0] REG_LANE_ERRORS = 8'h14;

  localparam int DRAIN_CYCLES = 1024;
  localparam logic [31:0] LINK_UP = 32'h0000003F;

  function automatic logic [15:0] channel_address(int channel, logic [7:0] offset);
    return 16'h400 | (16'(channel) << 8) | 16'(offset);
  endfunction

  // channel hash
  function automatic int channel_of(logic [63:0] key, logic [31:0] seed);
    logic [31:0] x;
    logic even;
    logic odd;
    x = key[63:32] ^ key[31:0] ^ seed;
    even = 1'b0;
    odd = 1'b0;
    for (int i = 0; i < 32; i += 2) begin
      even ^= x[i];
      odd ^= x[i + 1];
    end
    return int'({odd, even});
  endfunction

  // flips key bits 0 and 1, which feed one even and one odd bit of the hash
  function automatic logic [63:0] steer_key(logic [63:0] key, int channel, logic [31:0] seed);
    int now;
    now = channel_of(key, seed);
    if (now[0] != channel[0]) key[0] = ~key[0];
    if (now[1] != channel[1]) key[1] = ~key[1];
    return key;
  endfunction

  // memory content, shared by the far end and the scoreboard
  function automatic logic [63:0] mix64(logic [63:0] z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [127:0] adjacency(logic [63:0] key);
    return {mix64(key ^ 64'h6A09E667F3BCC908), mix64(key + 64'hBB67AE8584CAA73B)};
  endfunction

  // keys whose memory word never decodes while poisoning is enabled
  function automatic bit key_poisoned(logic [63:0] key);
    return key[63:52] == 12'hDEA;
  endfunction

  // crc-32 over the low count bits of value, highest bit first
  function automatic logic [31:0] crc32(logic [191:0] value, int count);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C11DB7;
    end
    return crc;
  endfunction

  // extended hamming code, check bit k at position 2^k, overall parity in bit 0
  function automatic logic [136:0] secded_encode(logic [127:0] data);
    logic [136:0] word;
    logic parity;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = data[next];
        next++;
      end
    end
    for (int k = 0; k < 8; k++) begin
      parity = 1'b0;
      for (int position = 1; position <= 136; position++) begin
        if (position[k] && position != (1 << k)) parity ^= word[position];
      end
      word[1 << k] = parity;
    end
    word[0] = ^word[136:1];
    return word;
  endfunction

  function automatic logic [191:0] response_frame(logic [15:0] tag, logic [136:0] codeword);
    logic [191:0] frame;
    frame = {FRAME_HEADER, tag, codeword, 32'h0};
    frame[31:0] = crc32(frame >> 32, 160);
    return frame;
  endfunction

  function automatic logic [127:0] request_word(logic [15:0] tag, logic [63:0] key);
    logic [127:0] request;
    request = {REQUEST_HEADER, tag, key, 8'h00, 32'h0};
    request[31:0] = crc32(192'(request >> 32), 96);
    return request;
  endfunction

  // self-synchronous scrambler, x^58 + x^39 + 1, payload bit 0 first
  function automatic logic [63:0] scramble(logic [63:0] payload, inout logic [57:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble(logic [63:0] payload, inout logic [57:0] state);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state = {state[56:0], payload[i]};
    end
    return result;
  endfunction

  // xorshift64*, so that both simulators draw the same stimulus
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low) return low;
      span = high - low + 1;
      return low + int'(next64() % span);
    endfunction

    function bit chance(int permille);
      return range(0, 999) < permille;
    endfunction
  endclass

  // far end control and counts
  typedef struct packed {
    int seed;
    int marker_interval;
    int first_marker;
    logic signed [3:0][31:0] lane_ppm;
    logic signed [31:0] tx_ppm;
    logic [3:0][31:0] skew_words;
    int data_delay_min_ps;
    int data_delay_max_ps;
    int gap_permille;
    int gap_max_words;
    int extra_skip_permille;
    logic [3:0] invert_lanes;
    logic [3:0] plain_lanes;
    logic [3:0] bad_sync_lanes;
    int sync_burst;
    int sync_burst_lane;
    int sync_burst_blocks;
    int header_fault;
    logic [3:0] idle_fault_lanes;
    logic [3:0] marker_fault_lanes;
    logic [3:0] skip_fault_lanes;
    logic [1:0] fault_sync;
    int round_trip_ps;
    int crc_permille;
    int header_permille;
    int single_permille;
    int double_permille;
    int drop_permille;
    int late_permille;
    int reuse_late_permille;
    int bogus_permille;
    bit sweep_singles;
    int late_delay_ps;
    bit poison_enable;
    int max_reissues;
    logic [63:0] slow_key0;
    int slow_delay0_ps;
    logic [63:0] slow_key1;
    int slow_delay1_ps;
    logic [31:0] hash_seed;
    int epoch;
    longint old_start_ps;
    longint old_end_ps;
    bit strict;
    bit strict_lock;
    bit in_order;
    int service_spread_ps;
  } far_knobs_t;

  typedef struct packed {
    int requests;
    int reissues;
    int frames_sent;
    int good_sent;
    int crc_sent;
    int header_sent;
    int single_sent;
    int double_sent;
    int poison_sent;
    int late_sent;
    int bogus_sent;
    int old_sent;
    int dropped;
    int failed_fetches;
    int pending;
    int aligned;
    int alignments;
    int lock_losses;
    int faults;
    int strict_faults;
    int underflows;
    int skips_sent;
    int markers_sent;
    int header_faults;
    int header_fault_margin;
    int order_faults;
    int held_behind;
    int pair_repeats;
    longint round_trip_min_ps;
    longint round_trip_max_ps;
  } far_stats_t;

  // scoreboard
  typedef enum logic [1:0] {
    KIND_KEY,
    KIND_READ,
    KIND_WRITE
  } word_kind_t;

  typedef enum logic [1:0] {
    FETCH_DATA,
    FETCH_FAIL,
    FETCH_EITHER
  } fetch_outcome_t;

  typedef enum logic [1:0] {
    DECISION_NONE,
    DECISION_CONFIRM,
    DECISION_CANCEL
  } decision_t;

  typedef struct {
    bit live;
    word_kind_t kind;
    logic [63:0] key;
    int channel;
    fetch_outcome_t outcome;
    decision_t decision;
    logic [15:0] address;
    logic [31:0] read_low;
    logic [31:0] read_high;
    logic [31:0] read_mask;
    longint taken_cycle;
  } word_t;

  class adj_model;
    word_t words [65536];
    int unsigned window [$];
    int unsigned next_seq;

    logic [31:0] hash_seed;
    logic [31:0] channel_value [4][4];
    logic [31:0] lane_control [4][4];

    int protocol_errors;
    int protocol_errors_open;
    int failed_results;

    int results;
    int data_results;
    int read_results;
    int silent_retired;
    int failed_retired;
    int errors;
    string message;

    logic [31:0] read_data [int unsigned];
    int unsigned last_retired;
    bit any_retired;

    function new();
      window = {};
      for (int seq = 0; seq < 65536; seq++) words[seq].live = 1'b0;
      errors = 0;
      results = 0;
      data_results = 0;
      read_results = 0;
      silent_retired = 0;
      failed_retired = 0;
      core_reset();
    endfunction

    // a core reset loses every word and restores every register
    function void core_reset();
      foreach (window[i]) words[window[i]].live = 1'b0;
      window = {};
      read_data.delete();
      next_seq = 0;
      any_retired = 1'b0;
      hash_seed = '0;
      for (int channel = 0; channel < 4; channel++) begin
        channel_value[channel][0] = 32'd1024;
        channel_value[channel][1] = 32'd4;
        channel_value[channel][2] = 32'd1024;
        channel_value[channel][3] = 32'd32768;
        for (int lane = 0; lane < 4; lane++) lane_control[channel][lane] = '0;
      end
      protocol_errors = 0;
      protocol_errors_open = 0;
      failed_results = 0;
    endfunction

    function int unsigned take_key(logic [63:0] key, fetch_outcome_t outcome, longint cycle);
      int unsigned seq;
      seq = next_seq;
      words[seq].live = 1'b1;
      words[seq].kind = KIND_KEY;
      words[seq].key = key;
      words[seq].channel = channel_of(key, hash_seed);
      words[seq].outcome = outcome;
      words[seq].decision = DECISION_NONE;
      words[seq].taken_cycle = cycle;
      window.push_back(seq);
      next_seq = (next_seq + 1) & 16'hFFFF;
      return seq;
    endfunction

    // field widths of the read-write registers; other bits read as zero
    function logic [31:0] field_mask(logic [15:0] address);
      if (address == ADDR_HASH_SEED) return 32'hFFFFFFFF;
      if (address[15:11] == 0 && address[10]) begin
        case (address[7:0])
          REG_TIMEOUT: return 32'h0000FFFF;
          REG_MAX_REISSUES: return 32'h0000000F;
          REG_DRAIN_TIME: return 32'h000FFFFF;
          REG_REALIGN_LIMIT: return 32'h00FFFFFF;
          default: return 32'h00000003;
        endcase
      end
      return '0;
    endfunction

    function bit is_counter(logic [15:0] address);
      if (address == ADDR_PROTOCOL_ERRORS || address == ADDR_FAILED_RESULTS) return 1'b1;
      if (address[15:11] != 0 || !address[10]) return 1'b0;
      if (address[7:0] >= REG_CRC_ERRORS && address[7:0] <= REG_FAILED_FETCHES) return 1'b1;
      return address[7:0] >= REG_LANE_ERRORS && address[7:0] < REG_LANE_ERRORS + 4;
    endfunction

    // expected read value for registers the model holds; returns 0 for the rest
    function bit predict(logic [15:0] address, output logic [31:0] value);
      int channel;
      value = '0;
      if (address[15:11] != 0) return 1'b1;
      if (!address[10]) begin
        case (address)
          ADDR_ID: value = ID_VALUE;
          ADDR_HASH_SEED: value = hash_seed;
          ADDR_PROTOCOL_ERRORS: return 1'b0;
          ADDR_FAILED_RESULTS: value = failed_results;
          ADDR_IN_FLIGHT: return 1'b0;
          default: value = '0;
        endcase
        return 1'b1;
      end
      channel = address[9:8];
      if (address[7:0] <= REG_REALIGN_LIMIT) begin
        value = channel_value[channel][address[1:0]];
        return 1'b1;
      end
      if (address[7:0] >= REG_LANE_CONTROL && address[7:0] < REG_LANE_CONTROL + 4) begin
        value = lane_control[channel][address[1:0]];
        return 1'b1;
      end
      if (address[7:0] == REG_LINK_STATUS || is_counter(address)) return 1'b0;
      return 1'b1;
    endfunction

    function void write_register(logic [15:0] address, logic [31:0] data);
      int channel;
      if (address[15:11] != 0) return;
      if (!address[10]) begin
        if (address == ADDR_HASH_SEED) hash_seed = data;
        if (address == ADDR_PROTOCOL_ERRORS) begin
          protocol_errors = 0;
          protocol_errors_open = 0;
        end
        if (address == ADDR_FAILED_RESULTS) failed_results = 0;
        return;
      end
      channel = address[9:8];
      if (address[7:0] <= REG_REALIGN_LIMIT) channel_value[channel][address[1:0]] = data & field_mask(address);
      if (address[7:0] >= REG_LANE_CONTROL && address[7:0] < REG_LANE_CONTROL + 4) begin
        lane_control[channel][address[1:0]] = data & field_mask(address);
      end
    endfunction

    // a configuration word; the read is checked against [low, high] under mask
    function int unsigned take_config(logic [63:0] data, logic [31:0] low, logic [31:0] high,
                                      logic [31:0] mask, longint cycle);
      int unsigned seq;
      seq = next_seq;
      words[seq].live = 1'b1;
      words[seq].kind = data[63] ? KIND_WRITE : KIND_READ;
      words[seq].address = data[47:32];
      words[seq].read_low = low;
      words[seq].read_high = high;
      words[seq].read_mask = mask;
      words[seq].decision = DECISION_NONE;
      words[seq].outcome = FETCH_DATA;
      words[seq].taken_cycle = cycle;
      window.push_back(seq);
      next_seq = (next_seq + 1) & 16'hFFFF;
      if (data[63]) write_register(data[47:32], data[31:0]);
      return seq;
    endfunction

    // returns 1 when the decision takes effect, 0 when the block must count it
    function bit decide(logic [47:0] word);
      int unsigned seq;
      seq = word[15:0];
      if (word[47:17] != 0 || !words[seq].live || words[seq].kind != KIND_KEY ||
          words[seq].decision != DECISION_NONE) begin
        protocol_errors++;
        return 1'b0;
      end
      words[seq].decision = word[16] ? DECISION_CONFIRM : DECISION_CANCEL;
      return 1'b1;
    endfunction

    // a decision in a cycle where the spec leaves open whether it is taken
    function void decide_open(logic [47:0] word);
      if (decide(word)) begin
        message = $sformatf("open decision for seq %0d was valid", word[15:0]);
        errors++;
      end else begin
        protocol_errors--;
        protocol_errors_open++;
      end
    endfunction

    function void retire(int unsigned seq);
      words[seq].live = 1'b0;
      last_retired = seq;
      any_retired = 1'b1;
    endfunction

    function bit fail(string text);
      message = text;
      errors++;
      return 1'b0;
    endfunction

    // a word that left no result before a later result
    function bit retire_silent(int unsigned seq);
      word_t word;
      word = words[seq];
      if (word.kind == KIND_READ) return fail($sformatf("read seq %0d (address 0x%03h) retired without a result", seq, word.address));
      if (word.kind == KIND_KEY) begin
        if (word.decision == DECISION_NONE) return fail($sformatf("seq %0d retired before its decision", seq));
        if (word.decision == DECISION_CONFIRM) begin
          if (word.outcome == FETCH_DATA) return fail($sformatf("confirmed seq %0d (key %016h) lost its result", seq, word.key));
          failed_results++;
          failed_retired++;
        end
      end
      silent_retired++;
      retire(seq);
      return 1'b1;
    endfunction

    function bit check_result(logic [127:0] data, logic [15:0] result_seq);
      int unsigned seq;
      word_t word;
      logic [31:0] value;
      seq = result_seq;
      if (!words[seq].live) return fail($sformatf("result for seq %0d, which is not in the window", seq));
      while (window.size() > 0 && window[0] != seq) begin
        if (!retire_silent(window[0])) return 1'b0;
        void'(window.pop_front());
      end
      if (window.size() == 0) return fail($sformatf("result for seq %0d out of order", seq));
      void'(window.pop_front());
      word = words[seq];
      retire(seq);
      results++;
      case (word.kind)
        KIND_KEY: begin
          if (word.decision != DECISION_CONFIRM) return fail($sformatf("result for seq %0d, which was not confirmed", seq));
          if (word.outcome == FETCH_FAIL) return fail($sformatf("result for seq %0d, whose fetch must fail", seq));
          if (data !== adjacency(word.key)) begin
            return fail($sformatf("seq %0d key %016h: data %032h, expected %032h", seq, word.key, data, adjacency(word.key)));
          end
          data_results++;
        end
        KIND_READ: begin
          value = data[31:0];
          read_data[seq] = value;
          read_results++;
          if (data[127:32] !== '0) return fail($sformatf("read seq %0d: upper result bits %h", seq, data[127:32]));
          if ((value & word.read_mask) < (word.read_low & word.read_mask) ||
              (value & word.read_mask) > (word.read_high & word.read_mask) || $isunknown(value)) begin
            return fail($sformatf("read seq %0d address 0x%03h: %08h, expected %08h to %08h under mask %08h",
                                  seq, word.address, value, word.read_low, word.read_high, word.read_mask));
          end
        end
        default: return fail($sformatf("result for write seq %0d", seq));
      endcase
      return 1'b1;
    endfunction
  endclass

endpackage
