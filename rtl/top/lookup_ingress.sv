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

  // keys to the channels, each in a register of its own beside the partition
  output logic [3:0] req_valid,
  output logic [3:0][adj_pkg::KEY_BITS-1:0] req_key,
  output logic [3:0][adj_pkg::SLOT_BITS-1:0] req_slot,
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
  output logic [1:0] cfg_held_valid,
  output logic [1:0][adj_pkg::SLOT_BITS-1:0] cfg_held_slot
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;
  localparam int SLOT_COUNT = 1 << SLOT_BITS;
  localparam int CREDIT_BITS = adj_pkg::STAGING_BITS + 1;
  localparam logic [CREDIT_BITS-1:0] CREDITS = CREDIT_BITS'(adj_pkg::STAGING_SLOTS);

  // channel hash masks
  localparam logic [31:0] EVEN_BITS = 32'h5555_5555;
  localparam logic [31:0] ODD_BITS = 32'hAAAA_AAAA;

  logic ready_q;
  logic transfer;

  logic [1:0] word_valid;
  logic [1:0] word_cfg;
  logic [1:0][63:0] word_data;
  logic [1:0][SLOT_BITS-1:0] word_slot;
  logic write_place;
  logic read_place;
  logic full_next;

  logic head_valid;
  logic head_cfg;
  logic [63:0] head_data;
  logic [SLOT_BITS-1:0] head_slot;
  logic [31:0] head_folded;
  logic [1:0] seed_parity;
  logic [1:0] head_channel;
  logic head_leave;
  logic key_leave;
  logic cfg_leave;
  logic seed_settled;

  logic r_accept;
  logic r_free;

  logic [3:0] ready_seen;
  logic started;

  logic [SEQ_BITS-1:0] in_flight;
  logic transfer_q;
  logic [2:0] below_full;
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

  // two places by pointers, so that no data enable waits on req_ready
  always_ff @(posedge clk) begin
    if (transfer) begin
      word_cfg[write_place] <= lookup_cfg;
      word_data[write_place] <= lookup_data;
      word_slot[write_place] <= tail_seq[SLOT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      write_place <= 1'b0;
      read_place <= 1'b0;
    end else begin
      for (int place = 0; place < 2; place++) begin
        if (transfer & (write_place == 1'(place))) begin
          word_valid[place] <= 1'b1;
        end else if (head_leave & (read_place == 1'(place))) begin
          word_valid[place] <= 1'b0;
        end
      end
      if (transfer) begin
        write_place <= !write_place;
      end
      if (head_leave) begin
        read_place <= !read_place;
      end
    end
  end

  assign full_next = !head_leave & ((&word_valid) | ((|word_valid) & transfer));

  // start after every channel has drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= ready_seen | req_ready;
    end
  end

  assign started = &ready_seen;

  // The window is judged from the counts of the cycle before. Words retired
  // meanwhile are not counted, which can only hold a word back a cycle.
  assign in_flight = tail_seq - head_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      below_full <= '0;
    end else begin
      transfer_q <= transfer;
      below_full[0] <= in_flight < SEQ_BITS'(SLOT_COUNT);
      below_full[1] <= in_flight < SEQ_BITS'(SLOT_COUNT - 1);
      below_full[2] <= in_flight < SEQ_BITS'(SLOT_COUNT - 2);
    end
  end

  assign room_now = transfer_q ? below_full[1] : below_full[0];
  assign room_after = transfer_q ? below_full[2] : below_full[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= started & !full_next & (transfer ? room_after : room_now);
    end
  end

  // The hash is linear, so the seed's share is registered. A new HASH_SEED is
  // written two cycles before its access ends, and keys wait for that end.
  always_ff @(posedge clk) begin
    seed_parity <= {^(hash_seed & ODD_BITS), ^(hash_seed & EVEN_BITS)};
  end

  // head word
  assign head_valid = word_valid[read_place];
  assign head_cfg = word_cfg[read_place];
  assign head_data = word_data[read_place];
  assign head_slot = word_slot[read_place];
  assign head_folded = head_data[63:32] ^ head_data[31:0];
  assign head_channel = {^(head_folded & ODD_BITS), ^(head_folded & EVEN_BITS)} ^ seed_parity;

  // A key behind a configuration word waits until that access has ended, so
  // that a new HASH_SEED applies to it.
  assign seed_settled = cfg_word_ready;
  assign key_leave = head_valid & !head_cfg & seed_settled & r_free & credit_ok[head_channel];
  assign cfg_word_valid = head_valid & head_cfg & r_free;
  assign cfg_leave = cfg_word_valid & cfg_word_ready;
  assign head_leave = key_leave | cfg_leave;

  // request to the channel
  assign r_accept = |(req_valid & req_ready);
  assign r_free = !(|req_valid) | r_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else if (key_leave) begin
      req_valid <= 4'b0001 << head_channel;
    end else if (r_accept) begin
      req_valid <= '0;
    end
  end

  // A key register loads whenever its channel holds no key still offered, so
  // its enable needs only that channel's req_ready.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_request
    always_ff @(posedge clk) begin
      if ((head_channel == 2'(channel)) & (!req_valid[channel] | req_ready[channel])) begin
        req_key[channel] <= head_data;
        req_slot[channel] <= head_slot;
      end
    end

    key_held: assert property (@(posedge clk) disable iff (!rst_n)
      req_valid[channel] & !req_ready[channel] |=> $stable(req_key[channel]) & $stable(req_slot[channel]));
  end

  // staging credits
  for (genvar channel = 0; channel < 4; channel++) begin : gen_credit
    logic take;
    logic take_q;

    // A take depends on the channel's req_ready late in the cycle, so it is
    // subtracted one cycle later, and the check allows for it meanwhile.
    assign take = key_leave & (head_channel == 2'(channel));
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
  assign cfg_word_write = head_data[63];
  assign cfg_word_addr = head_data[47:32];
  assign cfg_word_data = head_data[31:0];
  assign cfg_word_slot = head_slot;

  for (genvar place = 0; place < 2; place++) begin : gen_held
    assign cfg_held_valid[place] = word_valid[place] & word_cfg[place];
    assign cfg_held_slot[place] = word_slot[place];
  end

  window_not_exceeded: assert property (@(posedge clk) disable iff (!rst_n)
    in_flight <= SEQ_BITS'(1 << SLOT_BITS));
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    transfer |-> !(&word_valid));

endmodule
