module rhodora_adj (
  // core clock and reset
  input  logic core_clk,
  input  logic core_rst_n,

  // test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [adj_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [adj_pkg::SCAN_CHAINS-1:0] scan_out,

  // lookup keys and configuration words
  input  logic lookup_valid,
  input  logic lookup_cfg,
  input  logic [63:0] lookup_data,
  output logic lookup_ready,

  // confirm and cancel
  input  logic confirm_valid,
  input  logic [47:0] confirm_data,

  // results
  output logic result_valid,
  output logic [127:0] result_data,
  output logic [15:0] result_seq,
  input  logic result_ready,

  // channel 0 links
  input  logic ch0_rx_clk0,
  input  logic ch0_rx_rst_n0,
  input  logic [31:0] ch0_rx_data0,
  input  logic ch0_rx_clk1,
  input  logic ch0_rx_rst_n1,
  input  logic [31:0] ch0_rx_data1,
  input  logic ch0_rx_clk2,
  input  logic ch0_rx_rst_n2,
  input  logic [31:0] ch0_rx_data2,
  input  logic ch0_rx_clk3,
  input  logic ch0_rx_rst_n3,
  input  logic [31:0] ch0_rx_data3,
  input  logic ch0_tx_clk,
  input  logic ch0_tx_rst_n,
  output logic [31:0] ch0_tx_data0,
  output logic [31:0] ch0_tx_data1,
  output logic [31:0] ch0_tx_data2,
  output logic [31:0] ch0_tx_data3,

  // channel 1 links
  input  logic ch1_rx_clk0,
  input  logic ch1_rx_rst_n0,
  input  logic [31:0] ch1_rx_data0,
  input  logic ch1_rx_clk1,
  input  logic ch1_rx_rst_n1,
  input  logic [31:0] ch1_rx_data1,
  input  logic ch1_rx_clk2,
  input  logic ch1_rx_rst_n2,
  input  logic [31:0] ch1_rx_data2,
  input  logic ch1_rx_clk3,
  input  logic ch1_rx_rst_n3,
  input  logic [31:0] ch1_rx_data3,
  input  logic ch1_tx_clk,
  input  logic ch1_tx_rst_n,
  output logic [31:0] ch1_tx_data0,
  output logic [31:0] ch1_tx_data1,
  output logic [31:0] ch1_tx_data2,
  output logic [31:0] ch1_tx_data3,

  // channel 2 links
  input  logic ch2_rx_clk0,
  input  logic ch2_rx_rst_n0,
  input  logic [31:0] ch2_rx_data0,
  input  logic ch2_rx_clk1,
  input  logic ch2_rx_rst_n1,
  input  logic [31:0] ch2_rx_data1,
  input  logic ch2_rx_clk2,
  input  logic ch2_rx_rst_n2,
  input  logic [31:0] ch2_rx_data2,
  input  logic ch2_rx_clk3,
  input  logic ch2_rx_rst_n3,
  input  logic [31:0] ch2_rx_data3,
  input  logic ch2_tx_clk,
  input  logic ch2_tx_rst_n,
  output logic [31:0] ch2_tx_data0,
  output logic [31:0] ch2_tx_data1,
  output logic [31:0] ch2_tx_data2,
  output logic [31:0] ch2_tx_data3,

  // channel 3 links
  input  logic ch3_rx_clk0,
  input  logic ch3_rx_rst_n0,
  input  logic [31:0] ch3_rx_data0,
  input  logic ch3_rx_clk1,
  input  logic ch3_rx_rst_n1,
  input  logic [31:0] ch3_rx_data1,
  input  logic ch3_rx_clk2,
  input  logic ch3_rx_rst_n2,
  input  logic [31:0] ch3_rx_data2,
  input  logic ch3_rx_clk3,
  input  logic ch3_rx_rst_n3,
  input  logic [31:0] ch3_rx_data3,
  input  logic ch3_tx_clk,
  input  logic ch3_tx_rst_n,
  output logic [31:0] ch3_tx_data0,
  output logic [31:0] ch3_tx_data1,
  output logic [31:0] ch3_tx_data2,
  output logic [31:0] ch3_tx_data3
);

endmodule
