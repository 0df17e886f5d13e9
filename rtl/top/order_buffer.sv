module order_buffer (
  input  logic clk,
  input  logic rst_n,

  // decisions
  input  logic decide_valid,
  input  logic [adj_pkg::SLOT_BITS-1:0] decide_slot,
  input  logic decide_confirm,
  input  logic [adj_pkg::SLOT_BITS-1:0] check_slot,
  output logic check_decided,

  // flags at the retirement scan point
  input  logic [adj_pkg::SLOT_BITS-1:0] scan_slot,
  output logic scan_ready,
  output logic scan_confirmed,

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

  // walker writes
  input  logic [3:0] walk_valid,
  input  logic [3:0][adj_pkg::SLOT_BITS-1:0] walk_slot,
  input  logic [3:0][adj_pkg::STAGING_BITS-1:0] walk_staging,
  input  logic [3:0] walk_failed,
  input  logic [3:0] walk_newest,
  output logic [3:0] walk_grant,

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

  // entry layout
  localparam int CFG_BIT = 32;
  localparam int CFG_READ_BIT = 33;
  localparam int CHANNEL_LSB = 34;
  localparam int STAGING_LSB = 36;
  localparam int LAST_READER_BIT = 45;
  localparam int DROPPED_BIT = 46;
  localparam int FAILED_BIT = 47;

  // per-slot flags of the occupant
  logic [SLOTS-1:0] decided;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] confirmed;

  logic [BANKS-1:0][WRITERS-1:0] request;
  logic [BANKS-1:0][WRITERS-1:0] grant;
  logic [BANKS-1:0] read_here;

  // bank registers, which drive the macros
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

  logic [BANKS-1:0][SLOT_BITS-1:0] bank_slot;
  logic [BANKS-1:0] bank_live;
  logic [BANKS-1:0] bank_final_live;
  logic [BANKS-1:0] bank_last_reader;
  logic [BANKS-1:0] bank_dropped;

  logic [WALKERS-1:0] live_seen;

  logic read_d1_valid;
  logic [1:0] read_d1_bank;
  logic read_d2_valid;
  logic [1:0] read_d2_bank;
  logic [63:0] entry;

  // flag reads
  assign check_decided = decided[check_slot];
  assign scan_ready = decided[scan_slot] & written[scan_slot];
  assign scan_confirmed = confirmed[scan_slot];

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int walker = 0; walker < WALKERS; walker++) begin
        request[bank][walker] = walk_valid[walker] & (walk_slot[walker][1:0] == 2'(bank));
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
    walk_grant = '0;
    cfg_grant = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      walk_grant = walk_grant | grant[bank][WALKERS-1:0];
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
          addr_q[bank] <= walk_slot[walker][SLOT_BITS-1:2];
          owner_q[bank] <= 2'(walker);
          staging_q[bank] <= walk_staging[walker];
          failed_q[bank] <= walk_failed[walker];
          newest_q[bank] <= walk_newest[walker];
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

  // A packet is live unless it has been cancelled by now.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_slot[bank] = {addr_q[bank], 2'(bank)};
      bank_live[bank] = !(decided[bank_slot[bank]] & !confirmed[bank_slot[bank]]);
      bank_final_live[bank] = bank_live[bank] | live_seen[owner_q[bank]];
      bank_last_reader[bank] = newest_q[bank] & !failed_q[bank] & bank_final_live[bank];
      bank_dropped[bank] = newest_q[bank] & !failed_q[bank] & !bank_final_live[bank];
    end
  end

  // macro pins
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = op_q[bank];
      bank_we[bank] = write_q[bank];
      bank_addr[bank] = addr_q[bank];
      bank_wdata[bank] = '0;
      bank_wdata[bank][31:0] = cfg_q[bank] ? data_q[bank] : 32'h0;
      bank_wdata[bank][CFG_BIT] = cfg_q[bank];
      bank_wdata[bank][CFG_READ_BIT] = cfg_q[bank] & cfg_read_q[bank];
      bank_wdata[bank][CHANNEL_LSB +: 2] = owner_q[bank];
      bank_wdata[bank][STAGING_LSB +: STAGING_BITS] = staging_q[bank];
      bank_wdata[bank][LAST_READER_BIT] = bank_last_reader[bank];
      bank_wdata[bank][DROPPED_BIT] = bank_dropped[bank];
      bank_wdata[bank][FAILED_BIT] = failed_q[bank];
    end
  end

  // Flags are cleared by the entry read, one cycle after the scan has passed
  // the slot. A configuration word is marked decided when its entry is
  // written, as it takes no decision.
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
        if (write_q[bank]) begin
          written[bank_slot[bank]] <= 1'b1;
          if (cfg_q[bank]) begin
            decided[bank_slot[bank]] <= 1'b1;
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
        here[bank] = walk_q[bank] & (owner_q[bank] == 2'(walker));
        if (here[bank]) begin
          newest = newest_q[bank];
          live = bank_live[bank];
          dropped = bank_dropped[bank];
          failed = failed_q[bank];
          staging = staging_q[bank];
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

  // read data, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1_valid <= 1'b0;
      read_d2_valid <= 1'b0;
    end else begin
      read_d1_valid <= read_valid;
      read_d2_valid <= read_d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_d1_bank <= read_slot[1:0];
    read_d2_bank <= read_d1_bank;
  end

  assign entry = bank_rdata[read_d2_bank];
  assign read_entry_valid = read_d2_valid;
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
      write_q[bank] |-> !written[bank_slot[bank]]);
  end

endmodule
