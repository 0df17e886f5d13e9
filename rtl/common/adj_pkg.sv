package adj_pkg;

  // channel sizing
  localparam int PENDING_ENTRIES = 128;
  localparam int ENTRY_BITS = 7;
  localparam int GEN_BITS = 9;
  localparam int TAG_BITS = 16;
  localparam int KEY_BITS = 64;
  localparam int WORD_BITS = 128;

  // packet window and order buffer
  localparam int SEQ_BITS = 16;
  localparam int SLOT_BITS = 10;
  localparam int RUN_BITS = 10;

  // waiter lists
  localparam int NODES = 256;
  localparam int NODE_BITS = 8;

  // places of the top's join and fill queue for a channel of PENDING_ENTRIES entries, one reserved per fetch
  localparam int QUEUE_PLACES = PENDING_ENTRIES + 8;

  // staging
  localparam int STAGING_SLOTS = 512;
  localparam int STAGING_BITS = 9;

  // register access
  localparam int CFG_ADDR_BITS = 8;
  localparam int CFG_DATA_BITS = 32;

  // scan
  localparam int CHANNEL_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 18;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * CHANNEL_SCAN_CHAINS;

endpackage
