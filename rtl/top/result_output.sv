module result_output (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // scan point, and the flags of the slot looked up, by one-hot offset for
  // every group
  output logic [adj_pkg::SEQ_BITS-1:0] scan_seq,
  output logic [(1 << (adj_pkg::SLOT_BITS / 2))-1:0] scan_offset,
  input  logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] scan_ready,
  input  logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] scan_confirmed,

  // entry reads
  output logic read_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] read_slot,
  input  logic read_entry_valid,
  input  logic read_entry_cfg,
  input  logic read_entry_cfg_read,
  input  logic [1:0] read_entry_channel,
  input  logic [adj_pkg::STAGING_BITS-1:0] read_entry_staging,
  input  logic read_entry_last_reader,
  input  logic read_entry_dropped,
  input  logic read_entry_failed,
  input  logic [31:0] read_entry_data,

  // staging reads, and the word of each channel's last read
  output logic [3:0] staging_read_valid,
  output logic [adj_pkg::STAGING_BITS-1:0] staging_read_slot,
  input  logic [3:0][1:0] staging_read_blocked,
  input  logic [3:0][adj_pkg::WORD_BITS-1:0] staging_word,

  // staging frees by the last reader
  output logic [3:0] staging_free_valid,
  output logic [adj_pkg::STAGING_BITS-1:0] staging_free_slot,

  // retirement
  output logic [adj_pkg::SEQ_BITS-1:0] head_seq,
  output logic failed_result,

  // result port
  output logic result_valid,
  output logic [adj_pkg::WORD_BITS-1:0] result_data,
  output logic [adj_pkg::SEQ_BITS-1:0] result_seq,
  input  logic result_ready
);

  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;
  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int STAGING_BITS = adj_pkg::STAGING_BITS;
  localparam int WORD_BITS = adj_pkg::WORD_BITS;
  localparam int OFFSET_BITS = SLOT_BITS / 2;
  localparam int GROUP_SLOTS = 1 << OFFSET_BITS;
  localparam int GROUPS = 1 << (SLOT_BITS - OFFSET_BITS);

  // A token returns to the scan seven cycles after its issue, and a scan that
  // waited for a token can lose one more cycle to its lookup phase when it
  // restarts. Eight tokens cover both, so a backlog leaves without a bubble.
  localparam int TOKEN_DEPTH = 8;
  localparam int TOKEN_BITS = 1 + 1 + 1 + 2 + STAGING_BITS + 3 + 32;

  // The output holds six results: the five cycles that a result counts
  // against the space from its pop to its transfer, and one to spare.
  localparam int OUT_DEPTH = 5;
  localparam int OUT_SPACE = OUT_DEPTH + 1;

  // The ring holds the results not yet retired, at most the output space and
  // one transfer in flight.
  localparam int RING = 8;
  localparam int TRAIL_BITS = SLOT_BITS + 1;

  // scan
  logic [GROUPS-1:0] scan_group;
  logic looked;
  logic [SLOT_BITS-1:0] look_slot;
  logic [GROUPS-1:0] looked_group;
  logic [GROUPS-1:0] looked_ready;
  logic [GROUPS-1:0] looked_confirmed;
  logic issue;
  logic [3:0] token_count;
  logic read_confirmed;
  logic confirmed_d1;
  logic confirmed_d2;
  logic confirmed_d3;

  // token queue and its head register
  logic [TOKEN_BITS-1:0] token_store [TOKEN_DEPTH];
  logic [2:0] token_write;
  logic [2:0] token_read;
  logic [2:0] token_stored;
  logic [TOKEN_BITS-1:0] token;
  logic head_load;

  logic head_valid;
  logic t_confirmed;
  logic t_cfg;
  logic t_cfg_read;
  logic [1:0] t_channel;
  logic [STAGING_BITS-1:0] t_staging;
  logic t_last_reader;
  logic t_dropped;
  logic t_failed;
  logic [31:0] t_data;

  logic needs_data;
  logic gives_result;
  logic frees;
  logic reuse;
  logic reads;
  logic room;
  logic granted;
  logic go;
  logic pop;
  logic [SEQ_BITS-1:0] pop_seq;
  logic [SEQ_BITS/4-1:0] pop_nibble_full;
  logic [SEQ_BITS-1:0] pop_seq_next;

  logic cache_valid;
  logic cache_match;
  logic [1:0] cache_channel;
  logic [STAGING_BITS-1:0] cache_slot;

  // staging read and data stages
  logic r4_valid;
  logic r4_cfg;
  logic [1:0] r4_channel;
  logic [SEQ_BITS-1:0] r4_seq;
  logic [31:0] r4_data;
  logic r5_valid;
  logic r5_cfg;
  logic [1:0] r5_channel;
  logic [SEQ_BITS-1:0] r5_seq;
  logic [31:0] r5_data;
  logic r6_valid;
  logic r6_cfg;
  logic [1:0] r6_channel;
  logic [SEQ_BITS-1:0] r6_seq;
  logic [31:0] r6_data;
  logic [WORD_BITS-1:0] staging_q;
  logic r7_valid;
  logic r7_cfg;
  logic [SEQ_BITS-1:0] r7_seq;
  logic [31:0] r7_data;
  logic [WORD_BITS-1:0] r7_word;

  // output queue
  logic [WORD_BITS-1:0] out_data [OUT_DEPTH];
  logic [SEQ_BITS-1:0] out_seq [OUT_DEPTH];
  logic [2:0] out_write;
  logic [2:0] out_read;
  logic [OUT_DEPTH-1:0] out_fill;
  logic [2:0] space_used;
  logic out_empty;
  logic o_free;
  logic o_load;
  logic o_clk;
  logic transfer;
  logic out_up;
  logic out_down;
  logic [2:0] space_kept;
  logic [2:0] space_freed;
  logic transfer_q;

  // retirement
  logic [TRAIL_BITS-1:0] trail [RING];
  logic [2:0] ring_write;
  logic [2:0] ring_read;
  logic [2:0] pending;
  logic none_pending;
  logic retire_now;
  logic [SEQ_BITS-1:0] retire_amount;
  logic [SEQ_BITS-1:0] retired;

  // The flags are looked up a cycle ahead, and the next slot meanwhile. A word
  // not ready is looked up again. Flags only rise while a word waits, so a
  // lookup a cycle old never issues a word too early.
  assign issue = looked & (|(looked_ready & looked_group)) & (token_count < 4'(TOKEN_DEPTH));
  assign look_slot = scan_seq[SLOT_BITS-1:0] + SLOT_BITS'(looked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_seq <= '0;
      scan_group <= GROUPS'(1);
      scan_offset <= GROUP_SLOTS'(1);
      looked <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (issue) begin
        scan_seq <= scan_seq + 1'b1;
      end
      if (looked & !issue) begin
        scan_offset <= {scan_offset[0], scan_offset[GROUP_SLOTS-1:1]};
        if (scan_offset[0]) begin
          scan_group <= {scan_group[0], scan_group[GROUPS-1:1]};
        end
      end else begin
        scan_offset <= {scan_offset[GROUP_SLOTS-2:0], scan_offset[GROUP_SLOTS-1]};
        if (scan_offset[GROUP_SLOTS-1]) begin
          scan_group <= {scan_group[GROUPS-2:0], scan_group[GROUPS-1]};
        end
      end
      looked <= !looked | issue;
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    looked_group <= scan_group;
    looked_ready <= scan_ready;
    looked_confirmed <= scan_confirmed;
    if (issue) begin
      read_slot <= scan_seq[SLOT_BITS-1:0];
      read_confirmed <= |(looked_confirmed & looked_group);
    end
    confirmed_d1 <= read_confirmed;
    confirmed_d2 <= confirmed_d1;
    confirmed_d3 <= confirmed_d2;
  end

  // token queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_write <= '0;
      token_read <= '0;
      token_stored <= '0;
      token_count <= '0;
    end else begin
      if (read_entry_valid) begin
        token_write <= (token_write == 3'(TOKEN_DEPTH - 1)) ? '0 : token_write + 1'b1;
      end
      if (head_load) begin
        token_read <= (token_read == 3'(TOKEN_DEPTH - 1)) ? '0 : token_read + 1'b1;
      end
      token_stored <= token_stored + 3'(read_entry_valid) - 3'(head_load);
      token_count <= token_count + 4'(issue) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_entry_valid) begin
      token_store[token_write] <= {confirmed_d3, read_entry_cfg, read_entry_cfg_read,
                                   read_entry_channel, read_entry_staging,
                                   read_entry_last_reader, read_entry_dropped,
                                   read_entry_failed, read_entry_data};
    end
  end

  always_comb begin
    token = '0;
    for (int index = 0; index < TOKEN_DEPTH; index++) begin
      token = token | (token_store[index] & {TOKEN_BITS{token_read == 3'(index)}});
    end
  end

  // The head word is held in a register, so that the staging requests start
  // from flops.
  assign head_load = (token_stored != '0) & (!head_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid | pop) begin
      head_valid <= token_stored != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {t_confirmed, t_cfg, t_cfg_read, t_channel, t_staging,
       t_last_reader, t_dropped, t_failed, t_data} <= token;
    end
  end

  // actions of the head word
  assign needs_data = !t_cfg & t_confirmed & !t_failed;
  assign gives_result = needs_data | (t_cfg & t_cfg_read);
  assign frees = !t_cfg & t_last_reader & !t_dropped & !t_failed;

  // Consecutive packets of one run share a staging slot, and the data read
  // for the first is used again.
  assign reuse = cache_valid & cache_match;
  assign reads = needs_data & !reuse;
  assign room = space_used < 3'(OUT_SPACE);
  assign granted = !staging_read_blocked[t_channel][t_staging[STAGING_BITS-1]];

  assign go = head_valid & (!gives_result | room);
  assign pop = go & (!reads | granted);

  assign staging_read_valid = (go & reads) ? (4'b0001 << t_channel) : 4'b0000;
  assign staging_read_slot = t_staging;
  assign staging_free_valid = (pop & frees) ? (4'b0001 << t_channel) : 4'b0000;
  assign staging_free_slot = t_staging;

  // pop count, carry by nibble lookahead
  always_comb begin
    for (int nibble = 0; nibble < SEQ_BITS / 4; nibble++) begin
      pop_nibble_full[nibble] = &pop_seq[4 * nibble +: 4];
    end
    for (int nibble = 0; nibble < SEQ_BITS / 4; nibble++) begin
      pop_seq_next[4 * nibble +: 4] = pop_seq[4 * nibble +: 4]
                                    + 4'(&(pop_nibble_full | ~((SEQ_BITS / 4)'(1 << nibble) - 1'b1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seq <= '0;
      failed_result <= 1'b0;
    end else begin
      if (pop) begin
        pop_seq <= pop_seq_next;
      end
      failed_result <= pop & !t_cfg & t_confirmed & t_failed;
    end
  end

  // last staging read
  assign cache_match = (cache_channel == t_channel) & (cache_slot == t_staging);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if (pop & reads) begin
      cache_valid <= !frees;
    end else if (pop & frees & cache_match) begin
      cache_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & reads) begin
      cache_channel <= t_channel;
      cache_slot <= t_staging;
    end
  end

  // The word is caught beside the channel's macros at the end of r5 and held
  // until that channel is read again, which also serves a word used again.
  // It crosses the die to staging_q in r6.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r4_valid <= pop & gives_result;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & gives_result) begin
      r4_cfg <= t_cfg;
      r4_channel <= t_channel;
      r4_seq <= pop_seq;
      r4_data <= t_data;
    end
    if (r4_valid) begin
      r5_cfg <= r4_cfg;
      r5_channel <= r4_channel;
      r5_seq <= r4_seq;
      r5_data <= r4_data;
    end
    if (r5_valid) begin
      r6_cfg <= r5_cfg;
      r6_channel <= r5_channel;
      r6_seq <= r5_seq;
      r6_data <= r5_data;
    end
    if (r6_valid) begin
      r7_cfg <= r6_cfg;
      r7_seq <= r6_seq;
      r7_data <= r6_data;
      staging_q <= staging_word[r6_channel];
    end
  end

  assign r7_word = r7_cfg ? {{(WORD_BITS - 32){1'b0}}, r7_data} : staging_q;

  // output register and queue
  assign transfer = result_valid & result_ready;
  assign o_free = !result_valid | result_ready;
  assign out_empty = !out_fill[0];

  // result_ready arrives late and only chooses. The queue's count is a
  // thermometer code, so that it meets no adder.
  assign out_up = !o_free & r7_valid;
  assign out_down = o_free & !out_empty & !r7_valid;
  assign space_kept = space_used + 3'(pop & gives_result);
  assign space_freed = space_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      out_write <= '0;
      out_read <= '0;
      out_fill <= '0;
      space_used <= '0;
    end else begin
      if (o_free) begin
        result_valid <= !out_empty | r7_valid;
      end
      if (r7_valid & !(o_free & out_empty)) begin
        out_write <= (out_write == 3'(OUT_DEPTH - 1)) ? '0 : out_write + 1'b1;
      end
      if (o_free & !out_empty) begin
        out_read <= (out_read == 3'(OUT_DEPTH - 1)) ? '0 : out_read + 1'b1;
      end
      if (out_up) begin
        out_fill <= {out_fill[OUT_DEPTH-2:0], 1'b1};
      end else if (out_down) begin
        out_fill <= {1'b0, out_fill[OUT_DEPTH-1:1]};
      end
      space_used <= transfer ? space_freed : space_kept;
    end
  end

  // The output register takes its clock through a gate, so that result_ready
  // drives one enable and not the select of 144 flops.
  assign o_load = o_free & (!out_empty | r7_valid);

  clock_gate u_cg_output (
    .clk(clk),
    .enable(o_load),
    .scan_en(scan_en),
    .gclk(o_clk)
  );

  always_ff @(posedge o_clk) begin
    if (!out_empty) begin
      result_data <= out_data[out_read];
      result_seq <= out_seq[out_read];
    end else begin
      result_data <= r7_word;
      result_seq <= r7_seq;
    end
  end

  // A result is written into the queue even when it goes straight to the
  // output register, so that result_ready selects no data enables. The place
  // is free then, because the queue is empty.
  always_ff @(posedge clk) begin
    if (r7_valid) begin
      out_data[out_write] <= r7_word;
      out_seq[out_write] <= r7_seq;
    end
  end

  // Words retire in order. A word without a result retires with the last
  // result ahead of it, when that result is taken. head_seq takes the count a
  // cycle late, which only holds the window longer.
  assign none_pending = (pending == '0) | ((pending == 3'd1) & transfer_q);
  assign retire_now = pop & !gives_result & none_pending;
  assign retire_amount = (transfer_q ? SEQ_BITS'(trail[ring_read]) + 1'b1 : '0) + SEQ_BITS'(retire_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q <= 1'b0;
      ring_write <= '0;
      ring_read <= '0;
      pending <= '0;
      retired <= '0;
      head_seq <= '0;
    end else begin
      transfer_q <= transfer;
      if (pop & gives_result) begin
        ring_write <= ring_write + 1'b1;
      end
      if (transfer_q) begin
        ring_read <= ring_read + 1'b1;
      end
      pending <= pending + 3'(pop & gives_result) - 3'(transfer_q);
      retired <= retire_amount;
      head_seq <= head_seq + retired;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & gives_result) begin
      trail[ring_write] <= '0;
    end else if (pop & !none_pending) begin
      trail[ring_write - 1'b1] <= trail[ring_write - 1'b1] + 1'b1;
    end
  end

  // checks
  token_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    read_entry_valid |-> (token_count != '0));
  queue_fill_code: assert property (@(posedge clk) disable iff (!rst_n)
    (out_fill & (out_fill + 1'b1)) == '0);
  output_space: assert property (@(posedge clk) disable iff (!rst_n)
    space_used <= 3'(OUT_SPACE));
  ring_space: assert property (@(posedge clk) disable iff (!rst_n)
    pending < 3'(RING - 1));
  pop_count_step: assert property (@(posedge clk) disable iff (!rst_n)
    pop_seq_next == pop_seq + 1'b1);
  scan_point: assert property (@(posedge clk) disable iff (!rst_n)
    {scan_group, scan_offset} == {GROUPS'(1) << look_slot[SLOT_BITS-1:OFFSET_BITS],
                                  GROUP_SLOTS'(1) << look_slot[OFFSET_BITS-1:0]});

endmodule
