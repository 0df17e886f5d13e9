module staging_ctrl (
  input  logic clk,
  input  logic rst_n,

  // fill from the channel
  input  logic fill_valid,
  input  logic fill_failed,
  output logic [adj_pkg::STAGING_BITS-1:0] fill_slot,

  // reads by result_output
  input  logic read_valid,
  input  logic [adj_pkg::STAGING_BITS-1:0] read_slot,
  output logic read_grant,

  // frees by the last reader
  input  logic free_valid,
  input  logic [adj_pkg::STAGING_BITS-1:0] free_slot,
  output logic free_ready,

  // walk ends
  input  logic walk_end_valid,
  input  logic walk_end_dropped,
  input  logic walk_end_failed,
  input  logic [adj_pkg::STAGING_BITS-1:0] walk_end_staging,

  // credits back to lookup_ingress
  output logic [1:0] credit_return,

  // macros, whose write data is the fill data
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [1:0][7:0] bank_addr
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
  logic preferred;
  logic fill_bank;
  logic drop;
  logic clear;
  logic [STAGING_BITS-1:0] clear_slot;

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
  // only when that bank is full does the read lose its turn.
  always_comb begin
    if (read_valid) begin
      fill_bank = found[!read_bank] ? !read_bank : read_bank;
    end else begin
      fill_bank = found[preferred] ? preferred : !preferred;
    end
  end

  assign fill_slot = {fill_bank, lowest[fill_bank]};
  assign read_grant = read_valid & !(fill_write & (fill_bank == read_bank));

  // Fills alternate between the banks to keep free slots in both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preferred <= 1'b0;
    end else if (fill_write) begin
      preferred <= !fill_bank;
    end
  end

  // macro pins
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_ce[bank] = (fill_write & (fill_bank == 1'(bank))) | (read_grant & (read_bank == 1'(bank)));
      bank_we[bank] = fill_write & (fill_bank == 1'(bank));
      bank_addr[bank] = bank_we[bank] ? lowest[bank] : read_slot[INDEX_BITS-1:0];
    end
  end

  // A dropped fetch frees its slot at the end of its walk. The last reader
  // waits a cycle when both come at once.
  assign drop = walk_end_valid & walk_end_dropped;
  assign free_ready = !drop;
  assign clear = drop | free_valid;
  assign clear_slot = drop ? walk_end_staging : free_slot;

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
      if (clear) begin
        used[clear_slot[STAGING_BITS-1]][clear_slot[INDEX_BITS-1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= {2{(INDEX_BITS + 1)'(BANK_SLOTS)}};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        free_count[bank] <= free_count[bank]
                          + (INDEX_BITS + 1)'(clear & (clear_slot[STAGING_BITS-1] == 1'(bank)))
                          - (INDEX_BITS + 1)'(fill_write & (fill_bank == 1'(bank)));
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= 2'(clear) + 2'(walk_end_valid & walk_end_failed);
    end
  end

  // checks
  fill_finds_slot: assert property (@(posedge clk) disable iff (!rst_n)
    fill_write |-> found[fill_bank]);
  count_matches_search: assert property (@(posedge clk) disable iff (!rst_n)
    found == search_found);
  free_of_used_slot: assert property (@(posedge clk) disable iff (!rst_n)
    clear |-> used[clear_slot[STAGING_BITS-1]][clear_slot[INDEX_BITS-1:0]]);
  free_waits_for_drop: assert property (@(posedge clk) disable iff (!rst_n)
    !(free_valid & drop));

endmodule
