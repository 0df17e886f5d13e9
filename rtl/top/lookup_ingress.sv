module lookup_ingress (
  input  logic clk,
  input  logic rst_n,

  // lookup port
  input  logic lookup_valid,
  input  logic lookup_cfg,
  input  logic [63:0] lookup_data,
  output logic lookup_ready,

  // window
  input  logic [adj_pkg::SEQ_BITS-1:0] head_seq,
  output logic [adj_pkg::SEQ_BITS-1:0] tail_seq,

  // channel hash
  input  logic [31:0] hash_seed,

  // keys to the channels
  output logic [3:0] req_valid,
  output logic [adj_pkg::KEY_BITS-1:0] req_key,
  output logic [adj_pkg::SLOT_BITS-1:0] req_slot,
  input  logic [3:0] req_ready,

  // staging credits
  input  logic [3:0] join_hit,
  input  logic [3:0][1:0] credit_return,

  // configuration words
  output logic cfg_word_valid,
  output logic cfg_word_write,
  output logic [15:0] cfg_word_addr,
  output logic [31:0] cfg_word_data,
  output logic [adj_pkg::SLOT_BITS-1:0] cfg_word_slot,
  input  logic cfg_word_ready,

  // configuration words still held here
  output logic [2:0] cfg_held_valid,
  output logic [2:0][adj_pkg::SLOT_BITS-1:0] cfg_held_slot
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;
  localparam int CREDIT_BITS = adj_pkg::STAGING_BITS + 1;
  localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(adj_pkg::STAGING_SLOTS);

  logic ready_q;
  logic transfer;

  logic a_valid;
  logic a_cfg;
  logic [63:0] a_data;
  logic [SLOT_BITS-1:0] a_slot;
  logic a_free;
  logic a_take;

  logic b_valid;
  logic b_cfg;
  logic [63:0] b_data;
  logic [SLOT_BITS-1:0] b_slot;
  logic b_valid_next;

  logic h_valid;
  logic h_cfg;
  logic [63:0] h_data;
  logic [SLOT_BITS-1:0] h_slot;
  logic [1:0] h_channel;
  logic h_leave;
  logic h_free;
  logic key_leave;
  logic cfg_leave;
  logic seed_settled;

  logic [31:0] hash_word;
  logic [1:0] a_channel;

  logic r_accept;
  logic r_free;

  logic [3:0] ready_seen;
  logic started;

  logic [SEQ_BITS-1:0] in_flight;
  logic room_now;
  logic room_after;

  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0] credit_ok;

  // port
  assign transfer = lookup_valid & ready_q;
  assign lookup_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seq <= '0;
    end else if (transfer) begin
      tail_seq <= tail_seq + 1'b1;
    end
  end

  // skid buffer
  assign a_free = !a_valid | a_take;
  assign b_valid_next = !a_free & (b_valid | transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (a_free) begin
        a_valid <= b_valid | transfer;
      end
      b_valid <= b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (a_free & b_valid) begin
      a_cfg <= b_cfg;
      a_data <= b_data;
      a_slot <= b_slot;
    end else if (a_free & transfer) begin
      a_cfg <= lookup_cfg;
      a_data <= lookup_data;
      a_slot <= tail_seq[SLOT_BITS-1:0];
    end
    if (!a_free & transfer) begin
      b_cfg <= lookup_cfg;
      b_data <= lookup_data;
      b_slot <= tail_seq[SLOT_BITS-1:0];
    end
  end

  // start after every channel has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= ready_seen | req_ready;
    end
  end

  assign started = &ready_seen;

  // window of 1,024 words
  assign in_flight = tail_seq - head_seq;
  assign room_now = in_flight[SEQ_BITS-1:SLOT_BITS] == '0;
  assign room_after = room_now & (in_flight[SLOT_BITS-1:0] != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= started & !b_valid_next & (transfer ? room_after : room_now);
    end
  end

  // channel hash
  assign hash_word = a_data[63:32] ^ a_data[31:0] ^ hash_seed;
  assign a_channel[0] = ^(hash_word & 32'h5555_5555);
  assign a_channel[1] = ^(hash_word & 32'hAAAA_AAAA);

  // hash stage
  assign key_leave = h_valid & !h_cfg & r_free & credit_ok[h_channel];
  assign cfg_word_valid = h_valid & h_cfg & r_free;
  assign cfg_leave = cfg_word_valid & cfg_word_ready;
  assign h_leave = key_leave | cfg_leave;
  assign h_free = !h_valid | h_leave;

  // A key behind a configuration word waits until that access has ended, so
  // that a new HASH_SEED applies to it.
  assign seed_settled = !(h_valid & h_cfg) & cfg_word_ready;
  assign a_take = a_valid & h_free & (a_cfg | seed_settled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else if (h_free) begin
      h_valid <= a_take;
    end
  end

  always_ff @(posedge clk) begin
    if (a_take) begin
      h_cfg <= a_cfg;
      h_data <= a_data;
      h_slot <= a_slot;
      h_channel <= a_channel;
    end
  end

  // request to the channel
  assign r_accept = |(req_valid & req_ready);
  assign r_free = !(|req_valid) | r_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else if (key_leave) begin
      req_valid <= 4'b0001 << h_channel;
    end else if (r_accept) begin
      req_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (key_leave) begin
      req_key <= h_data;
      req_slot <= h_slot;
    end
  end

  // staging credits
  for (genvar channel = 0; channel < 4; channel++) begin : gen_credit
    logic take;
    logic take_q;

    // A take depends on the channel's req_ready late in the cycle, so it is
    // subtracted one cycle later, and the check allows for it meanwhile.
    assign take = key_leave & (h_channel == 2'(channel));
    assign credit_ok[channel] = (credit[channel] > CREDIT_BITS'(1))
                              | ((credit[channel] == CREDIT_BITS'(1)) & !take_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_q <= 1'b0;
        credit[channel] <= CREDITS;
      end else begin
        take_q <= take;
        credit[channel] <= credit[channel] + CREDIT_BITS'(join_hit[channel])
                         + CREDIT_BITS'(credit_return[channel]) - CREDIT_BITS'(take_q);
      end
    end

    credit_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      credit[channel] <= CREDITS);
  end

  // configuration word
  assign cfg_word_write = h_data[63];
  assign cfg_word_addr = h_data[47:32];
  assign cfg_word_data = h_data[31:0];
  assign cfg_word_slot = h_slot;

  assign cfg_held_valid[0] = a_valid & a_cfg;
  assign cfg_held_slot[0] = a_slot;
  assign cfg_held_valid[1] = b_valid & b_cfg;
  assign cfg_held_slot[1] = b_slot;
  assign cfg_held_valid[2] = h_valid & h_cfg;
  assign cfg_held_slot[2] = h_slot;

  window_not_exceeded: assert property (@(posedge clk) disable iff (!rst_n)
    in_flight <= SEQ_BITS'(1 << SLOT_BITS));

endmodule
