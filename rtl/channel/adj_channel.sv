module adj_channel #(
  parameter int PENDING_ENTRIES = adj_pkg::PENDING_ENTRIES
) (
  // core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [adj_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [adj_pkg::CHANNEL_SCAN_CHAINS-1:0] scan_out,
  // receive lanes
  input  logic rx_clk0,
  input  logic rx_rst_n0,
  input  logic [31:0] rx_data0,
  input  logic rx_clk1,
  input  logic rx_rst_n1,
  input  logic [31:0] rx_data1,
  input  logic rx_clk2,
  input  logic rx_rst_n2,
  input  logic [31:0] rx_data2,
  input  logic rx_clk3,
  input  logic rx_rst_n3,
  input  logic [31:0] rx_data3,

  // transmit lanes
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic [31:0] tx_data0,
  output logic [31:0] tx_data1,
  output logic [31:0] tx_data2,
  output logic [31:0] tx_data3,

  // keys in
  input  logic req_valid,
  input  logic [adj_pkg::KEY_BITS-1:0] req_key,
  input  logic [adj_pkg::SLOT_BITS-1:0] req_slot,
  output logic req_ready,

  // hits and closed runs out
  output logic join_hit,
  output logic join_valid,
  output logic [adj_pkg::NODE_BITS-1:0] join_node,
  output logic [adj_pkg::SLOT_BITS-1:0] join_first,
  output logic [adj_pkg::RUN_BITS-1:0] join_length,
  output logic [adj_pkg::NODE_BITS-1:0] join_next,
  output logic join_next_valid,

  // fills out
  output logic fill_valid,
  output logic fill_failed,
  output logic [adj_pkg::SLOT_BITS-1:0] fill_first,
  output logic [adj_pkg::RUN_BITS-1:0] fill_length,
  output logic [adj_pkg::NODE_BITS-1:0] fill_head,
  output logic fill_head_valid,
  output logic [adj_pkg::WORD_BITS-1:0] fill_data,

  // returned nodes and queue places in
  input  logic free_valid,
  input  logic [adj_pkg::NODE_BITS-1:0] free_node,
  input  logic free_place,

  // register access
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [adj_pkg::CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [adj_pkg::CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_done,
  output logic [adj_pkg::CFG_DATA_BITS-1:0] cfg_rdata
);

endmodule
