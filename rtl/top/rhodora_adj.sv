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

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;
  localparam int NODE_BITS = adj_pkg::NODE_BITS;
  localparam int RUN_BITS = adj_pkg::RUN_BITS;
  localparam int STAGING_BITS = adj_pkg::STAGING_BITS;
  localparam int WORD_BITS = adj_pkg::WORD_BITS;
  localparam int CFG_ADDR_BITS = adj_pkg::CFG_ADDR_BITS;
  localparam int CFG_DATA_BITS = adj_pkg::CFG_DATA_BITS;
  localparam int CHANNEL_SCAN_CHAINS = adj_pkg::CHANNEL_SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = adj_pkg::TOP_SCAN_CHAINS;

  // places of each walker's queue in the order buffer
  localparam int WALK_PLACES = 4;

  // one-hot group and offset of a slot in the order buffer's flag lookups
  localparam int GROUP_SLOTS = 1 << (SLOT_BITS / 2);
  localparam int GROUPS = (1 << SLOT_BITS) / GROUP_SLOTS;

  logic clk;
  logic rst_n;
  logic port_rst_n;

  // lookup ingress
  logic ingress_ready;
  logic [SEQ_BITS-1:0] head_seq;
  logic [SEQ_BITS-1:0] tail_seq;
  logic [31:0] hash_seed;
  logic [3:0] chan_req_valid;
  logic [3:0][adj_pkg::KEY_BITS-1:0] chan_req_key;
  logic [3:0][SLOT_BITS-1:0] chan_req_slot;
  logic [3:0] chan_req_ready;
  logic [3:0][1:0] credit_return;
  logic cfg_word_valid;
  logic cfg_word_write;
  logic [15:0] cfg_word_addr;
  logic [31:0] cfg_word_data;
  logic [SLOT_BITS-1:0] cfg_word_slot;
  logic cfg_word_ready;
  logic [2:0] cfg_held_valid;
  logic [2:0][SLOT_BITS-1:0] cfg_held_slot;

  // decisions
  logic [GROUP_SLOTS-1:0] check_offset;
  logic [GROUPS-1:0] check_decided;
  logic decide_valid;
  logic [SLOT_BITS-1:0] decide_slot;
  logic decide_confirm;
  logic protocol_error;

  // order buffer
  logic [SEQ_BITS-1:0] scan_seq;
  logic [GROUP_SLOTS-1:0] scan_offset;
  logic [GROUPS-1:0] scan_ready;
  logic [GROUPS-1:0] scan_confirmed;
  logic read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic read_entry_valid;
  logic read_entry_cfg;
  logic read_entry_cfg_read;
  logic [1:0] read_entry_channel;
  logic [STAGING_BITS-1:0] read_entry_staging;
  logic read_entry_last_reader;
  logic read_entry_dropped;
  logic read_entry_failed;
  logic [31:0] read_entry_data;
  logic [3:0] walk_valid;
  logic [3:0][SLOT_BITS-1:0] walk_slot;
  logic [3:0][STAGING_BITS-1:0] walk_staging;
  logic [3:0] walk_failed;
  logic [3:0] walk_newest;
  logic [3:0] walk_credit;
  logic [3:0] walk_end_valid;
  logic [3:0] walk_end_dropped;
  logic [3:0] walk_end_failed;
  logic [3:0][STAGING_BITS-1:0] walk_end_staging;
  logic cfg_entry_valid;
  logic [SLOT_BITS-1:0] cfg_entry_slot;
  logic cfg_entry_read;
  logic [31:0] cfg_entry_data;
  logic cfg_entry_grant;
  logic [3:0] order_ce;
  logic [3:0] order_we;
  logic [3:0][7:0] order_addr;
  logic [3:0][63:0] order_wdata;
  logic [3:0][63:0] order_rdata;

  // result output
  logic [3:0] staging_read_valid;
  logic [STAGING_BITS-1:0] staging_read_slot;
  logic [3:0][1:0] staging_read_blocked;
  logic [3:0][WORD_BITS-1:0] staging_word;
  logic [3:0] staging_free_valid;
  logic [STAGING_BITS-1:0] staging_free_slot;
  logic failed_result;
  logic output_valid;

  // configuration
  logic [3:0] chan_cfg_valid;
  logic chan_cfg_write;
  logic [CFG_ADDR_BITS-1:0] chan_cfg_addr;
  logic [CFG_DATA_BITS-1:0] chan_cfg_wdata;
  logic [3:0] chan_cfg_done;
  logic [3:0][CFG_DATA_BITS-1:0] chan_cfg_rdata;

  // channel outputs as they leave the partitions
  logic [3:0] channel_join_hit;
  logic [3:0] channel_join_valid;
  logic [3:0][NODE_BITS-1:0] channel_join_node;
  logic [3:0][SLOT_BITS-1:0] channel_join_first;
  logic [3:0][RUN_BITS-1:0] channel_join_length;
  logic [3:0][NODE_BITS-1:0] channel_join_next;
  logic [3:0] channel_join_next_valid;
  logic [3:0] channel_fill_valid;
  logic [3:0] channel_fill_failed;
  logic [3:0][SLOT_BITS-1:0] channel_fill_first;
  logic [3:0][RUN_BITS-1:0] channel_fill_length;
  logic [3:0][NODE_BITS-1:0] channel_fill_head;
  logic [3:0] channel_fill_head_valid;
  logic [3:0][WORD_BITS-1:0] channel_fill_data;
  logic [3:0] channel_cfg_done;
  logic [3:0][CFG_DATA_BITS-1:0] channel_cfg_rdata;

  // channel outputs, registered beside each partition
  logic [3:0] join_hit;
  logic [3:0] join_valid;
  logic [3:0][NODE_BITS-1:0] join_node;
  logic [3:0][SLOT_BITS-1:0] join_first;
  logic [3:0][RUN_BITS-1:0] join_length;
  logic [3:0][NODE_BITS-1:0] join_next;
  logic [3:0] join_next_valid;
  logic [3:0] fill_valid;
  logic [3:0] fill_failed;
  logic [3:0][SLOT_BITS-1:0] fill_first;
  logic [3:0][RUN_BITS-1:0] fill_length;
  logic [3:0][NODE_BITS-1:0] fill_head;
  logic [3:0] fill_head_valid;
  logic [3:0][WORD_BITS-1:0] fill_data;

  // channel inputs from the walks
  logic [3:0] free_valid;
  logic [3:0][NODE_BITS-1:0] free_node;
  logic [3:0] free_place;

  // staging and waiter macros
  logic [3:0][STAGING_BITS-1:0] fill_slot;
  logic [3:0][1:0] staging_ce;
  logic [3:0][1:0] staging_we;
  logic [3:0][1:0][7:0] staging_addr;
  logic [3:0] list_ce;
  logic [3:0] list_we;
  logic [3:0][7:0] list_addr;
  logic [3:0][31:0] list_wdata;
  logic [3:0][31:0] list_rdata;
  logic [3:0][WORD_BITS-1:0] staging_wdata;
  logic [3:0][1:0][WORD_BITS-1:0] staging_rdata;

  // clock and resets of the top's own logic
  clock_mux u_clkmux_core (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk)
  );

  reset_sync u_rst_sync_core (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(rst_n)
  );

  // A second synchronizer of the same reset gates the two ready/valid outputs,
  // so that they fall as soon as core_rst_n is asserted. It drives only those
  // two gates, which keeps the reset tree out of the output paths.
  reset_sync u_rst_sync_port (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(port_rst_n)
  );

  assign lookup_ready = ingress_ready & port_rst_n;
  assign result_valid = output_valid & port_rst_n;

  // the flow stitches the top chains
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Every partition output is registered in the top before any logic uses it,
  // because the units that take them lie up to 700 um away. This is the
  // cycle across the partition boundary in the receive latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_hit <= '0;
      join_valid <= '0;
      fill_valid <= '0;
      chan_cfg_done <= '0;
    end else begin
      join_hit <= channel_join_hit;
      join_valid <= channel_join_valid;
      fill_valid <= channel_fill_valid;
      chan_cfg_done <= channel_cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    join_node <= channel_join_node;
    join_first <= channel_join_first;
    join_length <= channel_join_length;
    join_next <= channel_join_next;
    join_next_valid <= channel_join_next_valid;
    fill_failed <= channel_fill_failed;
    fill_first <= channel_fill_first;
    fill_length <= channel_fill_length;
    fill_head <= channel_fill_head;
    fill_head_valid <= channel_fill_head_valid;
    fill_data <= channel_fill_data;
    chan_cfg_rdata <= channel_cfg_rdata;
  end

  // units
  lookup_ingress u_lookup_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_cfg(lookup_cfg),
    .lookup_data(lookup_data),
    .lookup_ready(ingress_ready),
    .head_seq(head_seq),
    .tail_seq(tail_seq),
    .hash_seed(hash_seed),
    .req_valid(chan_req_valid),
    .req_key(chan_req_key),
    .req_slot(chan_req_slot),
    .req_ready(chan_req_ready),
    .join_hit(join_hit),
    .credit_return(credit_return),
    .cfg_word_valid(cfg_word_valid),
    .cfg_word_write(cfg_word_write),
    .cfg_word_addr(cfg_word_addr),
    .cfg_word_data(cfg_word_data),
    .cfg_word_slot(cfg_word_slot),
    .cfg_word_ready(cfg_word_ready),
    .cfg_held_valid(cfg_held_valid[1:0]),
    .cfg_held_slot(cfg_held_slot[1:0])
  );

  confirm_port u_confirm_port (
    .clk(clk),
    .rst_n(rst_n),
    .confirm_valid(confirm_valid),
    .confirm_data(confirm_data),
    .scan_seq(scan_seq),
    .tail_seq(tail_seq),
    .check_offset(check_offset),
    .check_decided(check_decided),
    .cfg_held_valid(cfg_held_valid),
    .cfg_held_slot(cfg_held_slot),
    .decide_valid(decide_valid),
    .decide_slot(decide_slot),
    .decide_confirm(decide_confirm),
    .protocol_error(protocol_error)
  );

  order_buffer #(
    .WALK_PLACES(WALK_PLACES)
  ) u_order_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .decide_valid(decide_valid),
    .decide_slot(decide_slot),
    .decide_confirm(decide_confirm),
    .check_offset(check_offset),
    .check_decided(check_decided),
    .scan_offset(scan_offset),
    .scan_ready(scan_ready),
    .scan_confirmed(scan_confirmed),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_entry_valid(read_entry_valid),
    .read_entry_cfg(read_entry_cfg),
    .read_entry_cfg_read(read_entry_cfg_read),
    .read_entry_channel(read_entry_channel),
    .read_entry_staging(read_entry_staging),
    .read_entry_last_reader(read_entry_last_reader),
    .read_entry_dropped(read_entry_dropped),
    .read_entry_failed(read_entry_failed),
    .read_entry_data(read_entry_data),
    .walk_valid(walk_valid),
    .walk_slot(walk_slot),
    .walk_staging(walk_staging),
    .walk_failed(walk_failed),
    .walk_newest(walk_newest),
    .walk_credit(walk_credit),
    .walk_end_valid(walk_end_valid),
    .walk_end_dropped(walk_end_dropped),
    .walk_end_failed(walk_end_failed),
    .walk_end_staging(walk_end_staging),
    .cfg_valid(cfg_entry_valid),
    .cfg_slot(cfg_entry_slot),
    .cfg_read(cfg_entry_read),
    .cfg_data(cfg_entry_data),
    .cfg_grant(cfg_entry_grant),
    .bank_ce(order_ce),
    .bank_we(order_we),
    .bank_addr(order_addr),
    .bank_wdata(order_wdata),
    .bank_rdata(order_rdata)
  );

  result_output u_result_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_seq(scan_seq),
    .scan_offset(scan_offset),
    .scan_ready(scan_ready),
    .scan_confirmed(scan_confirmed),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_entry_valid(read_entry_valid),
    .read_entry_cfg(read_entry_cfg),
    .read_entry_cfg_read(read_entry_cfg_read),
    .read_entry_channel(read_entry_channel),
    .read_entry_staging(read_entry_staging),
    .read_entry_last_reader(read_entry_last_reader),
    .read_entry_dropped(read_entry_dropped),
    .read_entry_failed(read_entry_failed),
    .read_entry_data(read_entry_data),
    .staging_read_valid(staging_read_valid),
    .staging_read_slot(staging_read_slot),
    .staging_read_blocked(staging_read_blocked),
    .staging_word(staging_word),
    .staging_free_valid(staging_free_valid),
    .staging_free_slot(staging_free_slot),
    .head_seq(head_seq),
    .failed_result(failed_result),
    .result_valid(output_valid),
    .result_data(result_data),
    .result_seq(result_seq),
    .result_ready(result_ready)
  );

  config_regs u_config_regs (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(cfg_word_valid),
    .word_write(cfg_word_write),
    .word_addr(cfg_word_addr),
    .word_data(cfg_word_data),
    .word_slot(cfg_word_slot),
    .word_ready(cfg_word_ready),
    .busy_valid(cfg_held_valid[2]),
    .busy_slot(cfg_held_slot[2]),
    .hash_seed(hash_seed),
    .protocol_error(protocol_error),
    .failed_result(failed_result),
    .head_seq(head_seq),
    .chan_cfg_valid(chan_cfg_valid),
    .chan_cfg_write(chan_cfg_write),
    .chan_cfg_addr(chan_cfg_addr),
    .chan_cfg_wdata(chan_cfg_wdata),
    .chan_cfg_done(chan_cfg_done),
    .chan_cfg_rdata(chan_cfg_rdata),
    .entry_valid(cfg_entry_valid),
    .entry_slot(cfg_entry_slot),
    .entry_read(cfg_entry_read),
    .entry_data(cfg_entry_data),
    .entry_grant(cfg_entry_grant)
  );

  // channel 0
  waiter_walk #(
    .WRITE_PLACES(WALK_PLACES)
  ) u_waiter_walk0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .join_valid(join_valid[0]),
    .join_node(join_node[0]),
    .join_first(join_first[0]),
    .join_length(join_length[0]),
    .join_next(join_next[0]),
    .join_next_valid(join_next_valid[0]),
    .fill_valid(fill_valid[0]),
    .fill_failed(fill_failed[0]),
    .fill_first(fill_first[0]),
    .fill_length(fill_length[0]),
    .fill_head(fill_head[0]),
    .fill_head_valid(fill_head_valid[0]),
    .fill_slot(fill_slot[0]),
    .free_valid(free_valid[0]),
    .free_node(free_node[0]),
    .free_place(free_place[0]),
    .list_ce(list_ce[0]),
    .list_we(list_we[0]),
    .list_addr(list_addr[0]),
    .list_wdata(list_wdata[0]),
    .list_rdata(list_rdata[0]),
    .write_valid(walk_valid[0]),
    .write_slot(walk_slot[0]),
    .write_staging(walk_staging[0]),
    .write_failed(walk_failed[0]),
    .write_newest(walk_newest[0]),
    .write_credit(walk_credit[0])
  );

  staging_ctrl u_staging_ctrl0 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid[0]),
    .fill_failed(fill_failed[0]),
    .fill_data(fill_data[0]),
    .fill_slot(fill_slot[0]),
    .read_valid(staging_read_valid[0]),
    .read_slot(staging_read_slot),
    .read_blocked(staging_read_blocked[0]),
    .read_word(staging_word[0]),
    .free_valid(staging_free_valid[0]),
    .free_slot(staging_free_slot),
    .walk_end_valid(walk_end_valid[0]),
    .walk_end_dropped(walk_end_dropped[0]),
    .walk_end_failed(walk_end_failed[0]),
    .walk_end_staging(walk_end_staging[0]),
    .credit_return(credit_return[0]),
    .bank_ce(staging_ce[0]),
    .bank_we(staging_we[0]),
    .bank_addr(staging_addr[0]),
    .bank_wdata(staging_wdata[0]),
    .bank_rdata(staging_rdata[0])
  );

  sram_256x128 u_staging0_0 (
    .clk(clk),
    .ce(staging_ce[0][0]),
    .we(staging_we[0][0]),
    .addr(staging_addr[0][0]),
    .wdata(staging_wdata[0]),
    .rdata(staging_rdata[0][0])
  );

  sram_256x128 u_staging0_1 (
    .clk(clk),
    .ce(staging_ce[0][1]),
    .we(staging_we[0][1]),
    .addr(staging_addr[0][1]),
    .wdata(staging_wdata[0]),
    .rdata(staging_rdata[0][1])
  );

  sram_256x32 u_waiter0 (
    .clk(clk),
    .ce(list_ce[0]),
    .we(list_we[0]),
    .addr(list_addr[0]),
    .wdata(list_wdata[0]),
    .rdata(list_rdata[0])
  );

  adj_channel u_channel0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .rx_clk0(ch0_rx_clk0),
    .rx_rst_n0(ch0_rx_rst_n0),
    .rx_data0(ch0_rx_data0),
    .rx_clk1(ch0_rx_clk1),
    .rx_rst_n1(ch0_rx_rst_n1),
    .rx_data1(ch0_rx_data1),
    .rx_clk2(ch0_rx_clk2),
    .rx_rst_n2(ch0_rx_rst_n2),
    .rx_data2(ch0_rx_data2),
    .rx_clk3(ch0_rx_clk3),
    .rx_rst_n3(ch0_rx_rst_n3),
    .rx_data3(ch0_rx_data3),
    .tx_clk(ch0_tx_clk),
    .tx_rst_n(ch0_tx_rst_n),
    .tx_data0(ch0_tx_data0),
    .tx_data1(ch0_tx_data1),
    .tx_data2(ch0_tx_data2),
    .tx_data3(ch0_tx_data3),
    .req_valid(chan_req_valid[0]),
    .req_key(chan_req_key[0]),
    .req_slot(chan_req_slot[0]),
    .req_ready(chan_req_ready[0]),
    .join_hit(channel_join_hit[0]),
    .join_valid(channel_join_valid[0]),
    .join_node(channel_join_node[0]),
    .join_first(channel_join_first[0]),
    .join_length(channel_join_length[0]),
    .join_next(channel_join_next[0]),
    .join_next_valid(channel_join_next_valid[0]),
    .fill_valid(channel_fill_valid[0]),
    .fill_failed(channel_fill_failed[0]),
    .fill_first(channel_fill_first[0]),
    .fill_length(channel_fill_length[0]),
    .fill_head(channel_fill_head[0]),
    .fill_head_valid(channel_fill_head_valid[0]),
    .fill_data(channel_fill_data[0]),
    .free_valid(free_valid[0]),
    .free_node(free_node[0]),
    .free_place(free_place[0]),
    .cfg_valid(chan_cfg_valid[0]),
    .cfg_write(chan_cfg_write),
    .cfg_addr(chan_cfg_addr),
    .cfg_wdata(chan_cfg_wdata),
    .cfg_done(channel_cfg_done[0]),
    .cfg_rdata(channel_cfg_rdata[0])
  );

  // channel 1
  waiter_walk #(
    .WRITE_PLACES(WALK_PLACES)
  ) u_waiter_walk1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .join_valid(join_valid[1]),
    .join_node(join_node[1]),
    .join_first(join_first[1]),
    .join_length(join_length[1]),
    .join_next(join_next[1]),
    .join_next_valid(join_next_valid[1]),
    .fill_valid(fill_valid[1]),
    .fill_failed(fill_failed[1]),
    .fill_first(fill_first[1]),
    .fill_length(fill_length[1]),
    .fill_head(fill_head[1]),
    .fill_head_valid(fill_head_valid[1]),
    .fill_slot(fill_slot[1]),
    .free_valid(free_valid[1]),
    .free_node(free_node[1]),
    .free_place(free_place[1]),
    .list_ce(list_ce[1]),
    .list_we(list_we[1]),
    .list_addr(list_addr[1]),
    .list_wdata(list_wdata[1]),
    .list_rdata(list_rdata[1]),
    .write_valid(walk_valid[1]),
    .write_slot(walk_slot[1]),
    .write_staging(walk_staging[1]),
    .write_failed(walk_failed[1]),
    .write_newest(walk_newest[1]),
    .write_credit(walk_credit[1])
  );

  staging_ctrl u_staging_ctrl1 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid[1]),
    .fill_failed(fill_failed[1]),
    .fill_data(fill_data[1]),
    .fill_slot(fill_slot[1]),
    .read_valid(staging_read_valid[1]),
    .read_slot(staging_read_slot),
    .read_blocked(staging_read_blocked[1]),
    .read_word(staging_word[1]),
    .free_valid(staging_free_valid[1]),
    .free_slot(staging_free_slot),
    .walk_end_valid(walk_end_valid[1]),
    .walk_end_dropped(walk_end_dropped[1]),
    .walk_end_failed(walk_end_failed[1]),
    .walk_end_staging(walk_end_staging[1]),
    .credit_return(credit_return[1]),
    .bank_ce(staging_ce[1]),
    .bank_we(staging_we[1]),
    .bank_addr(staging_addr[1]),
    .bank_wdata(staging_wdata[1]),
    .bank_rdata(staging_rdata[1])
  );

  sram_256x128 u_staging1_0 (
    .clk(clk),
    .ce(staging_ce[1][0]),
    .we(staging_we[1][0]),
    .addr(staging_addr[1][0]),
    .wdata(staging_wdata[1]),
    .rdata(staging_rdata[1][0])
  );

  sram_256x128 u_staging1_1 (
    .clk(clk),
    .ce(staging_ce[1][1]),
    .we(staging_we[1][1]),
    .addr(staging_addr[1][1]),
    .wdata(staging_wdata[1]),
    .rdata(staging_rdata[1][1])
  );

  sram_256x32 u_waiter1 (
    .clk(clk),
    .ce(list_ce[1]),
    .we(list_we[1]),
    .addr(list_addr[1]),
    .wdata(list_wdata[1]),
    .rdata(list_rdata[1])
  );

  adj_channel u_channel1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .rx_clk0(ch1_rx_clk0),
    .rx_rst_n0(ch1_rx_rst_n0),
    .rx_data0(ch1_rx_data0),
    .rx_clk1(ch1_rx_clk1),
    .rx_rst_n1(ch1_rx_rst_n1),
    .rx_data1(ch1_rx_data1),
    .rx_clk2(ch1_rx_clk2),
    .rx_rst_n2(ch1_rx_rst_n2),
    .rx_data2(ch1_rx_data2),
    .rx_clk3(ch1_rx_clk3),
    .rx_rst_n3(ch1_rx_rst_n3),
    .rx_data3(ch1_rx_data3),
    .tx_clk(ch1_tx_clk),
    .tx_rst_n(ch1_tx_rst_n),
    .tx_data0(ch1_tx_data0),
    .tx_data1(ch1_tx_data1),
    .tx_data2(ch1_tx_data2),
    .tx_data3(ch1_tx_data3),
    .req_valid(chan_req_valid[1]),
    .req_key(chan_req_key[1]),
    .req_slot(chan_req_slot[1]),
    .req_ready(chan_req_ready[1]),
    .join_hit(channel_join_hit[1]),
    .join_valid(channel_join_valid[1]),
    .join_node(channel_join_node[1]),
    .join_first(channel_join_first[1]),
    .join_length(channel_join_length[1]),
    .join_next(channel_join_next[1]),
    .join_next_valid(channel_join_next_valid[1]),
    .fill_valid(channel_fill_valid[1]),
    .fill_failed(channel_fill_failed[1]),
    .fill_first(channel_fill_first[1]),
    .fill_length(channel_fill_length[1]),
    .fill_head(channel_fill_head[1]),
    .fill_head_valid(channel_fill_head_valid[1]),
    .fill_data(channel_fill_data[1]),
    .free_valid(free_valid[1]),
    .free_node(free_node[1]),
    .free_place(free_place[1]),
    .cfg_valid(chan_cfg_valid[1]),
    .cfg_write(chan_cfg_write),
    .cfg_addr(chan_cfg_addr),
    .cfg_wdata(chan_cfg_wdata),
    .cfg_done(channel_cfg_done[1]),
    .cfg_rdata(channel_cfg_rdata[1])
  );

  // channel 2
  waiter_walk #(
    .WRITE_PLACES(WALK_PLACES)
  ) u_waiter_walk2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .join_valid(join_valid[2]),
    .join_node(join_node[2]),
    .join_first(join_first[2]),
    .join_length(join_length[2]),
    .join_next(join_next[2]),
    .join_next_valid(join_next_valid[2]),
    .fill_valid(fill_valid[2]),
    .fill_failed(fill_failed[2]),
    .fill_first(fill_first[2]),
    .fill_length(fill_length[2]),
    .fill_head(fill_head[2]),
    .fill_head_valid(fill_head_valid[2]),
    .fill_slot(fill_slot[2]),
    .free_valid(free_valid[2]),
    .free_node(free_node[2]),
    .free_place(free_place[2]),
    .list_ce(list_ce[2]),
    .list_we(list_we[2]),
    .list_addr(list_addr[2]),
    .list_wdata(list_wdata[2]),
    .list_rdata(list_rdata[2]),
    .write_valid(walk_valid[2]),
    .write_slot(walk_slot[2]),
    .write_staging(walk_staging[2]),
    .write_failed(walk_failed[2]),
    .write_newest(walk_newest[2]),
    .write_credit(walk_credit[2])
  );

  staging_ctrl u_staging_ctrl2 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid[2]),
    .fill_failed(fill_failed[2]),
    .fill_data(fill_data[2]),
    .fill_slot(fill_slot[2]),
    .read_valid(staging_read_valid[2]),
    .read_slot(staging_read_slot),
    .read_blocked(staging_read_blocked[2]),
    .read_word(staging_word[2]),
    .free_valid(staging_free_valid[2]),
    .free_slot(staging_free_slot),
    .walk_end_valid(walk_end_valid[2]),
    .walk_end_dropped(walk_end_dropped[2]),
    .walk_end_failed(walk_end_failed[2]),
    .walk_end_staging(walk_end_staging[2]),
    .credit_return(credit_return[2]),
    .bank_ce(staging_ce[2]),
    .bank_we(staging_we[2]),
    .bank_addr(staging_addr[2]),
    .bank_wdata(staging_wdata[2]),
    .bank_rdata(staging_rdata[2])
  );

  sram_256x128 u_staging2_0 (
    .clk(clk),
    .ce(staging_ce[2][0]),
    .we(staging_we[2][0]),
    .addr(staging_addr[2][0]),
    .wdata(staging_wdata[2]),
    .rdata(staging_rdata[2][0])
  );

  sram_256x128 u_staging2_1 (
    .clk(clk),
    .ce(staging_ce[2][1]),
    .we(staging_we[2][1]),
    .addr(staging_addr[2][1]),
    .wdata(staging_wdata[2]),
    .rdata(staging_rdata[2][1])
  );

  sram_256x32 u_waiter2 (
    .clk(clk),
    .ce(list_ce[2]),
    .we(list_we[2]),
    .addr(list_addr[2]),
    .wdata(list_wdata[2]),
    .rdata(list_rdata[2])
  );

  adj_channel u_channel2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 2 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 2 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .rx_clk0(ch2_rx_clk0),
    .rx_rst_n0(ch2_rx_rst_n0),
    .rx_data0(ch2_rx_data0),
    .rx_clk1(ch2_rx_clk1),
    .rx_rst_n1(ch2_rx_rst_n1),
    .rx_data1(ch2_rx_data1),
    .rx_clk2(ch2_rx_clk2),
    .rx_rst_n2(ch2_rx_rst_n2),
    .rx_data2(ch2_rx_data2),
    .rx_clk3(ch2_rx_clk3),
    .rx_rst_n3(ch2_rx_rst_n3),
    .rx_data3(ch2_rx_data3),
    .tx_clk(ch2_tx_clk),
    .tx_rst_n(ch2_tx_rst_n),
    .tx_data0(ch2_tx_data0),
    .tx_data1(ch2_tx_data1),
    .tx_data2(ch2_tx_data2),
    .tx_data3(ch2_tx_data3),
    .req_valid(chan_req_valid[2]),
    .req_key(chan_req_key[2]),
    .req_slot(chan_req_slot[2]),
    .req_ready(chan_req_ready[2]),
    .join_hit(channel_join_hit[2]),
    .join_valid(channel_join_valid[2]),
    .join_node(channel_join_node[2]),
    .join_first(channel_join_first[2]),
    .join_length(channel_join_length[2]),
    .join_next(channel_join_next[2]),
    .join_next_valid(channel_join_next_valid[2]),
    .fill_valid(channel_fill_valid[2]),
    .fill_failed(channel_fill_failed[2]),
    .fill_first(channel_fill_first[2]),
    .fill_length(channel_fill_length[2]),
    .fill_head(channel_fill_head[2]),
    .fill_head_valid(channel_fill_head_valid[2]),
    .fill_data(channel_fill_data[2]),
    .free_valid(free_valid[2]),
    .free_node(free_node[2]),
    .free_place(free_place[2]),
    .cfg_valid(chan_cfg_valid[2]),
    .cfg_write(chan_cfg_write),
    .cfg_addr(chan_cfg_addr),
    .cfg_wdata(chan_cfg_wdata),
    .cfg_done(channel_cfg_done[2]),
    .cfg_rdata(channel_cfg_rdata[2])
  );

  // channel 3
  waiter_walk #(
    .WRITE_PLACES(WALK_PLACES)
  ) u_waiter_walk3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .join_valid(join_valid[3]),
    .join_node(join_node[3]),
    .join_first(join_first[3]),
    .join_length(join_length[3]),
    .join_next(join_next[3]),
    .join_next_valid(join_next_valid[3]),
    .fill_valid(fill_valid[3]),
    .fill_failed(fill_failed[3]),
    .fill_first(fill_first[3]),
    .fill_length(fill_length[3]),
    .fill_head(fill_head[3]),
    .fill_head_valid(fill_head_valid[3]),
    .fill_slot(fill_slot[3]),
    .free_valid(free_valid[3]),
    .free_node(free_node[3]),
    .free_place(free_place[3]),
    .list_ce(list_ce[3]),
    .list_we(list_we[3]),
    .list_addr(list_addr[3]),
    .list_wdata(list_wdata[3]),
    .list_rdata(list_rdata[3]),
    .write_valid(walk_valid[3]),
    .write_slot(walk_slot[3]),
    .write_staging(walk_staging[3]),
    .write_failed(walk_failed[3]),
    .write_newest(walk_newest[3]),
    .write_credit(walk_credit[3])
  );

  staging_ctrl u_staging_ctrl3 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid[3]),
    .fill_failed(fill_failed[3]),
    .fill_data(fill_data[3]),
    .fill_slot(fill_slot[3]),
    .read_valid(staging_read_valid[3]),
    .read_slot(staging_read_slot),
    .read_blocked(staging_read_blocked[3]),
    .read_word(staging_word[3]),
    .free_valid(staging_free_valid[3]),
    .free_slot(staging_free_slot),
    .walk_end_valid(walk_end_valid[3]),
    .walk_end_dropped(walk_end_dropped[3]),
    .walk_end_failed(walk_end_failed[3]),
    .walk_end_staging(walk_end_staging[3]),
    .credit_return(credit_return[3]),
    .bank_ce(staging_ce[3]),
    .bank_we(staging_we[3]),
    .bank_addr(staging_addr[3]),
    .bank_wdata(staging_wdata[3]),
    .bank_rdata(staging_rdata[3])
  );

  sram_256x128 u_staging3_0 (
    .clk(clk),
    .ce(staging_ce[3][0]),
    .we(staging_we[3][0]),
    .addr(staging_addr[3][0]),
    .wdata(staging_wdata[3]),
    .rdata(staging_rdata[3][0])
  );

  sram_256x128 u_staging3_1 (
    .clk(clk),
    .ce(staging_ce[3][1]),
    .we(staging_we[3][1]),
    .addr(staging_addr[3][1]),
    .wdata(staging_wdata[3]),
    .rdata(staging_rdata[3][1])
  );

  sram_256x32 u_waiter3 (
    .clk(clk),
    .ce(list_ce[3]),
    .we(list_we[3]),
    .addr(list_addr[3]),
    .wdata(list_wdata[3]),
    .rdata(list_rdata[3])
  );

  adj_channel u_channel3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_SCAN_CHAINS + 3 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS + 3 * CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .rx_clk0(ch3_rx_clk0),
    .rx_rst_n0(ch3_rx_rst_n0),
    .rx_data0(ch3_rx_data0),
    .rx_clk1(ch3_rx_clk1),
    .rx_rst_n1(ch3_rx_rst_n1),
    .rx_data1(ch3_rx_data1),
    .rx_clk2(ch3_rx_clk2),
    .rx_rst_n2(ch3_rx_rst_n2),
    .rx_data2(ch3_rx_data2),
    .rx_clk3(ch3_rx_clk3),
    .rx_rst_n3(ch3_rx_rst_n3),
    .rx_data3(ch3_rx_data3),
    .tx_clk(ch3_tx_clk),
    .tx_rst_n(ch3_tx_rst_n),
    .tx_data0(ch3_tx_data0),
    .tx_data1(ch3_tx_data1),
    .tx_data2(ch3_tx_data2),
    .tx_data3(ch3_tx_data3),
    .req_valid(chan_req_valid[3]),
    .req_key(chan_req_key[3]),
    .req_slot(chan_req_slot[3]),
    .req_ready(chan_req_ready[3]),
    .join_hit(channel_join_hit[3]),
    .join_valid(channel_join_valid[3]),
    .join_node(channel_join_node[3]),
    .join_first(channel_join_first[3]),
    .join_length(channel_join_length[3]),
    .join_next(channel_join_next[3]),
    .join_next_valid(channel_join_next_valid[3]),
    .fill_valid(channel_fill_valid[3]),
    .fill_failed(channel_fill_failed[3]),
    .fill_first(channel_fill_first[3]),
    .fill_length(channel_fill_length[3]),
    .fill_head(channel_fill_head[3]),
    .fill_head_valid(channel_fill_head_valid[3]),
    .fill_data(channel_fill_data[3]),
    .free_valid(free_valid[3]),
    .free_node(free_node[3]),
    .free_place(free_place[3]),
    .cfg_valid(chan_cfg_valid[3]),
    .cfg_write(chan_cfg_write),
    .cfg_addr(chan_cfg_addr),
    .cfg_wdata(chan_cfg_wdata),
    .cfg_done(channel_cfg_done[3]),
    .cfg_rdata(channel_cfg_rdata[3])
  );

  // order-buffer banks
  sram_256x64 u_order0 (
    .clk(clk),
    .ce(order_ce[0]),
    .we(order_we[0]),
    .addr(order_addr[0]),
    .wdata(order_wdata[0]),
    .rdata(order_rdata[0])
  );

  sram_256x64 u_order1 (
    .clk(clk),
    .ce(order_ce[1]),
    .we(order_we[1]),
    .addr(order_addr[1]),
    .wdata(order_wdata[1]),
    .rdata(order_rdata[1])
  );

  sram_256x64 u_order2 (
    .clk(clk),
    .ce(order_ce[2]),
    .we(order_we[2]),
    .addr(order_addr[2]),
    .wdata(order_wdata[2]),
    .rdata(order_rdata[2])
  );

  sram_256x64 u_order3 (
    .clk(clk),
    .ce(order_ce[3]),
    .we(order_we[3]),
    .addr(order_addr[3]),
    .wdata(order_wdata[3]),
    .rdata(order_rdata[3])
  );

endmodule
