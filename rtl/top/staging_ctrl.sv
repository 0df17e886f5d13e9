module staging_ctrl (
  input  logic clk,
  input  logic rst_n,

  // fill from the channel, registered at the partition boundary
  input  logic fill_valid,
  input  logic fill_failed,
  input  logic [adj_pkg::WORD_BITS-1:0] fill_data,
  output logic [adj_pkg::STAGING_BITS-1:0] fill_slot,

  // reads by result_output
  input  logic read_valid,
  input  logic [adj_pkg::STAGING_BITS-1:0] read_slot,
  output logic [1:0] read_blocked,
  output logic [adj_pkg::WORD_BITS-1:0] read_word,

  // frees by the last reader
  input  logic free_valid,
  input  logic [adj_pkg::STAGING_BITS-1:0] free_slot,

  // walk ends
  input  logic walk_end_valid,
  input  logic walk_end_dropped,
  input  logic walk_end_failed,
  input  logic [adj_pkg::STAGING_BITS-1:0] walk_end_staging,

  // credits back to lookup_ingress
  output logic [1:0] credit_return,

  // macros, driven from registers one cycle after the choice of bank
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [1:0][7:0] bank_addr,
  output logic [adj_pkg::WORD_BITS-1:0] bank_wdata,
  input  logic [1:0][adj_pkg::WORD_BITS-1:0] bank_rdata
);

  localparam int STAGING_BITS = adj_pkg::STAGING_BITS;
  localparam int INDEX_BITS = STAGING_BITS - 1;
  localparam int BANK_SLOTS = 1 << INDEX_BITS;

  logic [1:0][BANK_SLOTS-1:0] used;
  logic [1:0][INDEX_BITS:0] free_count;
  logic [1:0] found;
  logic [1:0] search_found;
  logic [1:0][INDEX_BITS-1:0] lowest;

  logic fill_write;
  logic read_bank;
  logic read_grant;
  logic preferred;
  logic bank_with_read;
  logic bank_alone;
  logic fill_bank;
  logic [1:0] fill_with_read;
  logic [1:0] fill_alone;
  logic [1:0] read_here;
  logic [1:0] ce_next;
  logic [1:0] we_next;
  logic [1:0][7:0] addr_next;

  logic read_sent;
  logic read_sent_bank;
  logic read_done;
  logic read_done_bank;

  logic drop;
  logic free_q;
  logic [STAGING_BITS-1:0] free_slot_q;
  logic [1:0][1:0] clear_count;

  // lowest free slot of each bank
  slot_finder #(
    .INDEX_BITS(INDEX_BITS)
  ) u_finder0 (
    .used(used[0]),
    .found(search_found[0]),
    .index(lowest[0])
  );

  slot_finder #(
    .INDEX_BITS(INDEX_BITS)
  ) u_finder1 (
    .used(used[1]),
    .found(search_found[1]),
    .index(lowest[1])
  );

  // Free slots are also counted, so that the choice of bank, and the read
  // grant behind it, need not wait for the search.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      found[bank] = free_count[bank] != '0;
    end
  end

  // bank of the fill
  assign fill_write = fill_valid & !fill_failed;
  assign read_bank = read_slot[STAGING_BITS-1];

  // A fill is never held back. It takes the bank that is not being read, and
  // only when that bank is full does the read lose its turn. The loss comes
  // from registers alone, so result_output need not wait for its request.
  assign bank_with_read = found[!read_bank] ? !read_bank : read_bank;
  assign bank_alone = found[preferred] ? preferred : !preferred;
  assign fill_bank = read_valid ? bank_with_read : bank_alone;

  assign read_blocked[0] = fill_write & !found[1];
  assign read_blocked[1] = fill_write & !found[0];
  assign read_grant = read_valid & !read_blocked[read_bank];

  // read_valid comes from across the die and only selects
  assign fill_slot = read_valid ? {bank_with_read, lowest[bank_with_read]} : {bank_alone, lowest[bank_alone]};

  // Fills alternate between the banks to keep free slots in both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preferred <= 1'b0;
    end else if (fill_write) begin
      preferred <= !fill_bank;
    end
  end

  // Macro pins are registered beside the macros. A slot is marked used when
  // chosen, and written a cycle later.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fill_with_read[bank] = fill_write & (bank_with_read == 1'(bank));
      fill_alone[bank] = fill_write & (bank_alone == 1'(bank));
      read_here[bank] = !read_blocked[read_bank] & (read_bank == 1'(bank));
      ce_next[bank] = read_valid ? (fill_with_read[bank] | read_here[bank]) : fill_alone[bank];
      we_next[bank] = read_valid ? fill_with_read[bank] : fill_alone[bank];
      if (read_valid) begin
        addr_next[bank] = fill_with_read[bank] ? lowest[bank] : read_slot[INDEX_BITS-1:0];
      end else begin
        addr_next[bank] = fill_alone[bank] ? lowest[bank] : read_slot[INDEX_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= ce_next;
      bank_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= addr_next;
    if (fill_write) begin
      bank_wdata <= fill_data;
    end
  end

  // read word, held until the next read of this channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_sent <= read_grant;
      read_done <= read_sent;
    end
  end

  always_ff @(posedge clk) begin
    read_sent_bank <= read_bank;
    read_done_bank <= read_sent_bank;
    if (read_done) begin
      read_word <= bank_rdata[read_done_bank];
    end
  end

  // A dropped fetch frees its slot at the end of its walk. A free by the last
  // reader is registered first, and both can clear a slot in one cycle.
  assign drop = walk_end_valid & walk_end_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 1'b0;
    end else begin
      free_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= free_slot;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      clear_count[bank] = 2'(drop & (walk_end_staging[STAGING_BITS-1] == 1'(bank)))
                        + 2'(free_q & (free_slot_q[STAGING_BITS-1] == 1'(bank)));
    end
  end

  // slot bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (fill_write & (fill_bank == 1'(bank))) begin
          used[bank][lowest[bank]] <= 1'b1;
        end
      end
      if (drop) begin
        used[walk_end_staging[STAGING_BITS-1]][walk_end_staging[INDEX_BITS-1:0]] <= 1'b0;
      end
      if (free_q) begin
        used[free_slot_q[STAGING_BITS-1]][free_slot_q[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= {2{(INDEX_BITS + 1)'(BANK_SLOTS)}};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        free_count[bank] <= free_count[bank]
                          + (INDEX_BITS + 1)'(clear_count[bank])
                          - (INDEX_BITS + 1)'(fill_write & (fill_bank == 1'(bank)));
      end
    end
  end

  // credits, at most two a cycle because a walk end is either dropped or failed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= 2'(drop) + 2'(free_q) + 2'(walk_end_valid & walk_end_failed);
    end
  end

  // checks
  fill_finds_slot: assert property (@(posedge clk) disable iff (!rst_n)
    fill_write |-> found[fill_bank]);
  read_keeps_bank: assert property (@(posedge clk) disable iff (!rst_n)
    fill_write & read_grant |-> fill_bank != read_bank);
  count_matches_search: assert property (@(posedge clk) disable iff (!rst_n)
    found == search_found);
  drop_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    drop |-> used[walk_end_staging[STAGING_BITS-1]][walk_end_staging[INDEX_BITS-1:0]]);
  free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    free_q |-> used[free_slot_q[STAGING_BITS-1]][free_slot_q[INDEX_BITS-1:0]]);
  frees_apart: assert property (@(posedge clk) disable iff (!rst_n)
    drop & free_q |-> walk_end_staging != free_slot_q);
  one_end_kind: assert property (@(posedge clk) disable iff (!rst_n)
    !(drop & walk_end_failed));

endmodule
