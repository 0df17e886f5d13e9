module order_buffer #(
  parameter int WALK_PLACES = 4
) (
  input  logic clk,
  input  logic rst_n,

  // decisions
  input  logic decide_valid,
  input  logic [adj_pkg::SLOT_BITS-1:0] decide_slot,
  input  logic decide_confirm,
  input  logic [(1 << (adj_pkg::SLOT_BITS / 2))-1:0] check_offset,
  output logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] check_decided,

  // flags at the retirement scan point
  input  logic [(1 << (adj_pkg::SLOT_BITS / 2))-1:0] scan_offset,
  output logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] scan_ready,
  output logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] scan_confirmed,

  // entry reads, which also clear the slot's flags
  input  logic read_valid,
  input  logic [adj_pkg::SLOT_BITS-1:0] read_slot,
  output logic read_entry_valid,
  output logic read_entry_cfg,
  output logic read_entry_cfg_read,
  output logic [1:0] read_entry_channel,
  output logic [adj_pkg::STAGING_BITS-1:0] read_entry_staging,
  output logic read_entry_last_reader,
  output logic read_entry_dropped,
  output logic read_entry_failed,
  output logic [31:0] read_entry_data,

  // walker writes, one place of the walker's queue each, and places returned
  input  logic [3:0] walk_valid,
  input  logic [3:0][adj_pkg::SLOT_BITS-1:0] walk_slot,
  input  logic [3:0][adj_pkg::STAGING_BITS-1:0] walk_staging,
  input  logic [3:0] walk_failed,
  input  logic [3:0] walk_newest,
  output logic [3:0] walk_credit,

  // walk ends
  output logic [3:0] walk_end_valid,
  output logic [3:0] walk_end_dropped,
  output logic [3:0] walk_end_failed,
  output logic [3:0][adj_pkg::STAGING_BITS-1:0] walk_end_staging,

  // configuration entries
  input  logic cfg_valid,
  input  logic [adj_pkg::SLOT_BITS-1:0] cfg_slot,
  input  logic cfg_read,
  input  logic [31:0] cfg_data,
  output logic cfg_grant,

  // banks
  output logic [3:0] bank_ce,
  output logic [3:0] bank_we,
  output logic [3:0][7:0] bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int STAGING_BITS = adj_pkg::STAGING_BITS;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int BANKS = 4;
  localparam int WALKERS = 4;
  localparam int WRITERS = WALKERS + 1;
  localparam int CFG_WRITER = WALKERS;

  // flag lookups by group and offset
  localparam int OFFSET_BITS = SLOT_BITS / 2;
  localparam int GROUP_SLOTS = 1 << OFFSET_BITS;
  localparam int GROUPS = SLOTS / GROUP_SLOTS;

  // bank lookup over both bank stages, low address half first
  localparam int ADDR_BITS = SLOT_BITS - 2;
  localparam int ADDR_LOW_BITS = ADDR_BITS / 2;
  localparam int CHOICES = 1 << (ADDR_BITS - ADDR_LOW_BITS);
  localparam int LOW_CHOICES = 1 << ADDR_LOW_BITS;

  // entry layout
  localparam int CFG_BIT = 32;
  localparam int CFG_READ_BIT = 33;
  localparam int CHANNEL_LSB = 34;
  localparam int STAGING_LSB = 36;
  localparam int LAST_READER_BIT = 45;
  localparam int DROPPED_BIT = 46;
  localparam int FAILED_BIT = 47;

  // queued walker write
  localparam int PLACE_BITS = $clog2(WALK_PLACES);
  localparam int ITEM_BITS = SLOT_BITS + STAGING_BITS + 2;

  // per-slot flags of the occupant
  logic [SLOTS-1:0] decided;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] confirmed;

  logic [WALKERS-1:0][BANKS-1:0] queued_bank;
  logic [WALKERS-1:0][SLOT_BITS-1:0] queued_slot;
  logic [WALKERS-1:0][STAGING_BITS-1:0] queued_staging;
  logic [WALKERS-1:0] queued_failed;
  logic [WALKERS-1:0] queued_newest;
  logic [WALKERS-1:0] taken;

  logic [BANKS-1:0][WRITERS-1:0] request;
  logic [BANKS-1:0][WRITERS-1:0] grant;
  logic [BANKS-1:0] read_here;

  // first bank registers, whose slot looks up the flags
  logic [BANKS-1:0] op_q;
  logic [BANKS-1:0] write_q;
  logic [BANKS-1:0] walk_q;
  logic [BANKS-1:0] cfg_q;
  logic [BANKS-1:0] newest_q;
  logic [BANKS-1:0] failed_q;
  logic [BANKS-1:0] cfg_read_q;
  logic [BANKS-1:0][7:0] addr_q;
  logic [BANKS-1:0][1:0] owner_q;
  logic [BANKS-1:0][STAGING_BITS-1:0] staging_q;
  logic [BANKS-1:0][31:0] data_q;

  logic [BANKS-1:0][CHOICES-1:0][SLOT_BITS-1:0] choice_slot;
  logic [BANKS-1:0][CHOICES-1:0] live_choice;

  // second bank registers, which drive the macros
  logic [BANKS-1:0] op2_q;
  logic [BANKS-1:0] write2_q;
  logic [BANKS-1:0] walk2_q;
  logic [BANKS-1:0] cfg2_q;
  logic [BANKS-1:0] newest2_q;
  logic [BANKS-1:0] failed2_q;
  logic [BANKS-1:0] cfg_read2_q;
  logic [BANKS-1:0][CHOICES-1:0] live_choice2_q;
  logic [BANKS-1:0] bank_live;
  logic [BANKS-1:0][7:0] addr2_q;
  logic [BANKS-1:0][CHOICES-1:0] addr2_high;
  logic [BANKS-1:0][LOW_CHOICES-1:0] addr2_low;
  logic [BANKS-1:0][1:0] owner2_q;
  logic [BANKS-1:0][STAGING_BITS-1:0] staging2_q;
  logic [BANKS-1:0][31:0] data2_q;

  logic [BANKS-1:0] bank_final_live;
  logic [BANKS-1:0] bank_last_reader;
  logic [BANKS-1:0] bank_dropped;

  logic [WALKERS-1:0] live_seen;

  logic read_d1_valid;
  logic [1:0] read_d1_bank;
  logic read_d2_valid;
  logic [1:0] read_d2_bank;
  logic read_d3_valid;
  logic [1:0] read_d3_bank;
  logic [63:0] entry;

  // Flag reads take a one-hot offset from a register, and the reader picks
  // the group a cycle later.
  function automatic logic [GROUPS-1:0] pick(input logic [SLOTS-1:0] flags, input logic [GROUP_SLOTS-1:0] offset);
    for (int index = 0; index < GROUPS; index++) begin
      pick[index] = |(flags[index * GROUP_SLOTS +: GROUP_SLOTS] & offset);
    end
  endfunction

  assign check_decided = pick(decided, check_offset);
  assign scan_ready = pick(decided & written, scan_offset);
  assign scan_confirmed = pick(confirmed, scan_offset);

  // The walkers lie up to 700 um apart. Each writes into a queue of its own
  // here and gets the place back through walk_credit. WALK_PLACES covers that
  // loop at one write a cycle.
  for (genvar walker = 0; walker < WALKERS; walker++) begin : gen_walk_queue
    logic [ITEM_BITS-1:0] item [WALK_PLACES];
    logic [PLACE_BITS-1:0] write_place;
    logic [PLACE_BITS-1:0] read_place;
    logic [PLACE_BITS-1:0] next_place;
    logic [PLACE_BITS:0] stored;
    logic [1:0] next_bank;

    assign next_place = read_place + 1'b1;
    assign next_bank = item[next_place][1:0];

    always_ff @(posedge clk) begin
      if (walk_valid[walker]) begin
        item[write_place] <= {walk_newest[walker], walk_failed[walker], walk_staging[walker], walk_slot[walker]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_place <= '0;
        read_place <= '0;
        stored <= '0;
        walk_credit[walker] <= 1'b0;
      end else begin
        if (walk_valid[walker]) begin
          write_place <= write_place + 1'b1;
        end
        if (taken[walker]) begin
          read_place <= read_place + 1'b1;
        end
        if (walk_valid[walker] & !taken[walker]) begin
          stored <= stored + 1'b1;
        end else if (!walk_valid[walker] & taken[walker]) begin
          stored <= stored - 1'b1;
        end
        walk_credit[walker] <= taken[walker];
      end
    end

    // bank of the head, for the arbitration
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued_bank[walker] <= '0;
      end else if (taken[walker]) begin
        if (stored > (PLACE_BITS + 1)'(1)) begin
          queued_bank[walker] <= BANKS'(1) << next_bank;
        end else if (walk_valid[walker]) begin
          queued_bank[walker] <= BANKS'(1) << walk_slot[walker][1:0];
        end else begin
          queued_bank[walker] <= '0;
        end
      end else if (stored == '0) begin
        if (walk_valid[walker]) begin
          queued_bank[walker] <= BANKS'(1) << walk_slot[walker][1:0];
        end
      end
    end
    assign {queued_newest[walker], queued_failed[walker], queued_staging[walker], queued_slot[walker]} = item[read_place];

    queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      walk_valid[walker] |-> (stored < (PLACE_BITS + 1)'(WALK_PLACES)) | taken[walker]);
    head_bank_kept: assert property (@(posedge clk) disable iff (!rst_n)
      queued_bank[walker] == ((stored != '0) ? BANKS'(1) << queued_slot[walker][1:0] : '0));
  end

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        request[bank][walker] = queued_bank[walker][bank];
      end
      request[bank][CFG_WRITER] = cfg_valid & (cfg_slot[1:0] == 2'(bank));
      read_here[bank] = read_valid & (read_slot[1:0] == 2'(bank));
    end
  end

  // Retirement reads take a bank first, so that the result rate holds. Writers
  // take turns on the rest and wait with their request held.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_arbiter
    logic [WRITERS-1:0] priority_mask;
    logic [WRITERS-1:0] preferred;
    logic [WRITERS-1:0] candidates;

    assign preferred = request[bank] & priority_mask;
    assign candidates = (|preferred) ? preferred : request[bank];
    assign grant[bank] = read_here[bank] ? '0 : candidates & (~candidates + 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (|grant[bank]) begin
        priority_mask <= ~(grant[bank] | (grant[bank] - 1'b1));
      end
    end
  end

  always_comb begin
    taken = '0;
    cfg_grant = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      taken = taken | grant[bank][WALKERS-1:0];
      cfg_grant = cfg_grant | grant[bank][CFG_WRITER];
    end
  end

  // bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= '0;
      write_q <= '0;
      walk_q <= '0;
      cfg_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        op_q[bank] <= read_here[bank] | (|grant[bank]);
        write_q[bank] <= |grant[bank];
        walk_q[bank] <= |grant[bank][WALKERS-1:0];
        cfg_q[bank] <= grant[bank][CFG_WRITER];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_here[bank]) begin
        addr_q[bank] <= read_slot[SLOT_BITS-1:2];
      end
      for (int walker = 0; walker < WALKERS; walker++) begin
        if (grant[bank][walker]) begin
          addr_q[bank] <= queued_slot[walker][SLOT_BITS-1:2];
          owner_q[bank] <= 2'(walker);
          staging_q[bank] <= queued_staging[walker];
          failed_q[bank] <= queued_failed[walker];
          newest_q[bank] <= queued_newest[walker];
        end
      end
      if (grant[bank][CFG_WRITER]) begin
        addr_q[bank] <= cfg_slot[SLOT_BITS-1:2];
        failed_q[bank] <= 1'b0;
        newest_q[bank] <= 1'b0;
        cfg_read_q[bank] <= cfg_read;
        data_q[bank] <= cfg_data;
      end
    end
  end

  // A packet is live unless cancelled by the first bank stage.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int choice = 0; choice < CHOICES; choice++) begin
        choice_slot[bank][choice] = {(ADDR_BITS - ADDR_LOW_BITS)'(choice), addr_q[bank][ADDR_LOW_BITS-1:0], 2'(bank)};
        live_choice[bank][choice] = !(decided[choice_slot[bank][choice]] & !confirmed[choice_slot[bank][choice]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op2_q <= '0;
      write2_q <= '0;
      walk2_q <= '0;
      cfg2_q <= '0;
    end else begin
      op2_q <= op_q;
      write2_q <= write_q;
      walk2_q <= walk_q;
      cfg2_q <= cfg_q;
    end
  end

  always_ff @(posedge clk) begin
    newest2_q <= newest_q;
    failed2_q <= failed_q;
    cfg_read2_q <= cfg_read_q;
    live_choice2_q <= live_choice;
    addr2_q <= addr_q;
    for (int bank = 0; bank < BANKS; bank++) begin
      addr2_high[bank] <= CHOICES'(1) << addr_q[bank][ADDR_BITS-1:ADDR_LOW_BITS];
      addr2_low[bank] <= LOW_CHOICES'(1) << addr_q[bank][ADDR_LOW_BITS-1:0];
    end
    owner2_q <= owner_q;
    staging2_q <= staging_q;
    data2_q <= data_q;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_live[bank] = |(live_choice2_q[bank] & addr2_high[bank]);
      bank_final_live[bank] = bank_live[bank] | live_seen[owner2_q[bank]];
      bank_last_reader[bank] = newest2_q[bank] & !failed2_q[bank] & bank_final_live[bank];
      bank_dropped[bank] = newest2_q[bank] & !failed2_q[bank] & !bank_final_live[bank];
    end
  end

  // macro pins
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = op2_q[bank];
      bank_we[bank] = write2_q[bank];
      bank_addr[bank] = addr2_q[bank];
      bank_wdata[bank] = '0;
      bank_wdata[bank][31:0] = cfg2_q[bank] ? data2_q[bank] : 32'h0;
      bank_wdata[bank][CFG_BIT] = cfg2_q[bank];
      bank_wdata[bank][CFG_READ_BIT] = cfg2_q[bank] & cfg_read2_q[bank];
      bank_wdata[bank][CHANNEL_LSB +: 2] = owner2_q[bank];
      bank_wdata[bank][STAGING_LSB +: STAGING_BITS] = staging2_q[bank];
      bank_wdata[bank][LAST_READER_BIT] = bank_last_reader[bank];
      bank_wdata[bank][DROPPED_BIT] = bank_dropped[bank];
      bank_wdata[bank][FAILED_BIT] = failed2_q[bank];
    end
  end

  // Flags are cleared by the entry read, one cycle after the scan has passed
  // the slot. An entry is marked written as the macro is written. A
  // configuration word is marked decided then too, as it takes no decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= '0;
      written <= '0;
    end else begin
      if (read_valid) begin
        decided[read_slot] <= 1'b0;
        written[read_slot] <= 1'b0;
      end
      if (decide_valid) begin
        decided[decide_slot] <= 1'b1;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int entry_index = 0; entry_index < SLOTS / BANKS; entry_index++) begin
          if (write2_q[bank] & addr2_high[bank][entry_index / LOW_CHOICES] & addr2_low[bank][entry_index % LOW_CHOICES]) begin
            written[entry_index * BANKS + bank] <= 1'b1;
            if (cfg2_q[bank]) begin
              decided[entry_index * BANKS + bank] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      confirmed[decide_slot] <= decide_confirm;
    end
  end

  // liveness of each walk, newest entry last
  for (genvar walker = 0; walker < WALKERS; walker++) begin : gen_walk_end
    logic [BANKS-1:0] here;
    logic processed;
    logic newest;
    logic live;
    logic dropped;
    logic failed;
    logic [STAGING_BITS-1:0] staging;

    always_comb begin
      newest = 1'b0;
      live = 1'b0;
      dropped = 1'b0;
      failed = 1'b0;
      staging = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        here[bank] = walk2_q[bank] & (owner2_q[bank] == 2'(walker));
        if (here[bank]) begin
          newest = newest2_q[bank];
          live = bank_live[bank];
          dropped = bank_dropped[bank];
          failed = failed2_q[bank];
          staging = staging2_q[bank];
        end
      end
    end

    assign processed = |here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live_seen[walker] <= 1'b0;
        walk_end_valid[walker] <= 1'b0;
      end else begin
        if (processed) begin
          live_seen[walker] <= !newest & (live_seen[walker] | live);
        end
        walk_end_valid[walker] <= processed & newest;
      end
    end

    always_ff @(posedge clk) begin
      if (processed & newest) begin
        walk_end_dropped[walker] <= dropped;
        walk_end_failed[walker] <= failed;
        walk_end_staging[walker] <= staging;
      end
    end

    one_bank_per_walker: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(here));
  end

  // read data, three cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1_valid <= 1'b0;
      read_d2_valid <= 1'b0;
      read_d3_valid <= 1'b0;
    end else begin
      read_d1_valid <= read_valid;
      read_d2_valid <= read_d1_valid;
      read_d3_valid <= read_d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_d1_bank <= read_slot[1:0];
    read_d2_bank <= read_d1_bank;
    read_d3_bank <= read_d2_bank;
  end

  assign entry = bank_rdata[read_d3_bank];
  assign read_entry_valid = read_d3_valid;
  assign read_entry_data = entry[31:0];
  assign read_entry_cfg = entry[CFG_BIT];
  assign read_entry_cfg_read = entry[CFG_READ_BIT];
  assign read_entry_channel = entry[CHANNEL_LSB +: 2];
  assign read_entry_staging = entry[STAGING_LSB +: STAGING_BITS];
  assign read_entry_last_reader = entry[LAST_READER_BIT];
  assign read_entry_dropped = entry[DROPPED_BIT];
  assign read_entry_failed = entry[FAILED_BIT];

  // every entry is written once for its occupant, and read once it is ready
  read_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> decided[read_slot] & written[read_slot]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_checks
    written_once: assert property (@(posedge clk) disable iff (!rst_n)
      write2_q[bank] |-> !written[{addr2_q[bank], 2'(bank)}]);
  end

endmodule
