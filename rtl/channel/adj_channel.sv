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

  localparam int BUFFER_DEPTH = 16;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH) + 1;

  logic core_clock;
  logic [3:0] lane_clock;
  logic tx_clock;
  logic rst_n;
  logic [3:0] lane_rst_n;
  logic tx_side_rst_n;
  logic [3:0] lane_in_reset;
  logic tx_in_reset;
  logic tx_reset_core_n;
  logic tx_running_core;

  logic [3:0] rx_clk;
  logic [3:0] rx_rst_n;
  logic [3:0][31:0] rx_data;
  logic [3:0][31:0] tx_data;

  logic [3:0][1:0] lane_control;
  logic [3:0] lane_locked;
  logic [3:0] lane_lock_lost_toggle;
  logic [3:0][BUFFER_DEPTH-1:0][65:0] buffer_words;
  logic [3:0][POINTER_BITS-1:0] write_gray;
  logic [3:0][POINTER_BITS-1:0] read_gray;
  logic lanes_deskewed;

  logic stream_valid;
  logic [3:0][63:0] stream_data;
  logic [3:0][1:0] stream_kind;
  logic stream_ready;

  logic resp_valid;
  logic [adj_pkg::TAG_BITS-1:0] resp_tag;
  logic resp_uncorrectable;
  logic [adj_pkg::WORD_BITS-1:0] resp_data;

  logic issue_valid;
  logic issue_ready;
  logic [adj_pkg::TAG_BITS-1:0] issue_tag;
  logic [adj_pkg::KEY_BITS-1:0] issue_key;

  logic [3:0] fifo_full;
  logic [1:0] fifo_write;
  logic [1:0][65:0] fifo_block;
  logic [3:0] fifo_empty;
  logic [3:0] block_due;
  logic [11:0] block_time_q;
  logic marker_time;
  logic tx_started_q;
  logic tx_started_core;
  logic [1:0] fifo_read;
  logic tx_running;

  logic [15:0] cfg_timeout;
  logic [3:0] cfg_max_reissues;
  logic [23:0] cfg_realign_limit;
  logic draining;
  logic link_hold;

  logic crc_error_event;
  logic corrected_event;
  logic uncorrectable_event;
  logic stale_event;
  logic timeout_event;
  logic failed_event;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign tx_data0 = tx_data[0];
  assign tx_data1 = tx_data[1];
  assign tx_data2 = tx_data[2];
  assign tx_data3 = tx_data[3];

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // core clock and reset
  clock_mux u_clkmux_core (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  reset_sync u_rst_sync_core (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // lane clocks and resets
  // A core reset also clears every lane domain. The core sees each lane
  // reset through its own reset synchronizer and two more flops, so that
  // both edges of lane_in_reset are synchronous to the core clock.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_reset_core_n;
    logic lane_running_core;

    clock_mux u_clkmux_rx (
      .clk_func  (rx_clk[lane]),
      .clk_scan  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (lane_clock[lane])
    );

    reset_sync u_rst_sync_lane (
      .clk       (lane_clock[lane]),
      .rst_n_in  (rx_rst_n[lane] && core_rst_n),
      .rst_n_out (lane_rst_n[lane])
    );

    reset_sync u_rst_sync_lane_core (
      .clk       (core_clock),
      .rst_n_in  (rx_rst_n[lane] && core_rst_n),
      .rst_n_out (lane_reset_core_n)
    );

    sync_cell #(
      .WIDTH (1)
    ) u_sync_lane_reset (
      .clk   (core_clock),
      .rst_n (rst_n),
      .d     (lane_reset_core_n),
      .q     (lane_running_core)
    );

    assign lane_in_reset[lane] = !lane_running_core;

    rx_lane #(
      .BUFFER_DEPTH (BUFFER_DEPTH)
    ) u_rx_lane (
      .clk                   (lane_clock[lane]),
      .rst_n                 (lane_rst_n[lane]),
      .rx_data               (rx_data[lane]),
      .lane_control          (lane_control[lane]),
      .lane_locked           (lane_locked[lane]),
      .lane_lock_lost_toggle (lane_lock_lost_toggle[lane]),
      .buffer_words          (buffer_words[lane]),
      .write_gray            (write_gray[lane]),
      .read_gray             (read_gray[lane])
    );
  end

  // transmit clock and reset
  clock_mux u_clkmux_tx (
    .clk_func  (tx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  reset_sync u_rst_sync_tx (
    .clk       (tx_clock),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .rst_n_out (tx_side_rst_n)
  );

  reset_sync u_rst_sync_tx_core (
    .clk       (core_clock),
    .rst_n_in  (tx_rst_n && core_rst_n),
    .rst_n_out (tx_reset_core_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_sync_tx_reset (
    .clk   (core_clock),
    .rst_n (rst_n),
    .d     (tx_reset_core_n),
    .q     (tx_running_core)
  );

  assign tx_in_reset = !tx_running_core;

  // receive path
  rx_deskew #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_rx_deskew (
    .clk            (core_clock),
    .rst_n          (rst_n),
    .buffer_words   (buffer_words),
    .write_gray     (write_gray),
    .read_gray      (read_gray),
    .lane_locked    (lane_locked),
    .lane_in_reset  (lane_in_reset),
    .lanes_deskewed (lanes_deskewed),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_kind    (stream_kind),
    .stream_ready   (stream_ready)
  );

  rx_frame u_rx_frame (
    .clk                 (core_clock),
    .rst_n               (rst_n),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_kind         (stream_kind),
    .stream_ready        (stream_ready),
    .draining            (draining),
    .resp_valid          (resp_valid),
    .resp_tag            (resp_tag),
    .resp_uncorrectable  (resp_uncorrectable),
    .resp_data           (resp_data),
    .crc_error_event     (crc_error_event),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event)
  );

  // returned nodes and places
  // The returns are registered at the pin, so that the top's wire and the credit counts do not share
  // one cycle. A return then counts one cycle later, which only holds req_ready low a cycle longer.
  logic free_valid_q;
  logic [adj_pkg::NODE_BITS-1:0] free_node_q;
  logic free_place_q;

  always_ff @(posedge core_clock) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
      free_place_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
      free_place_q <= free_place;
    end
  end

  always_ff @(posedge core_clock) begin
    free_node_q <= free_node;
  end

  // pending fetches
  pending_cam #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_pending_cam (
    .clk                (core_clock),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_key            (req_key),
    .req_slot           (req_slot),
    .req_ready          (req_ready),
    .join_hit           (join_hit),
    .join_valid         (join_valid),
    .join_node          (join_node),
    .join_first         (join_first),
    .join_length        (join_length),
    .join_next          (join_next),
    .join_next_valid    (join_next_valid),
    .fill_valid         (fill_valid),
    .fill_failed        (fill_failed),
    .fill_first         (fill_first),
    .fill_length        (fill_length),
    .fill_head          (fill_head),
    .fill_head_valid    (fill_head_valid),
    .fill_data          (fill_data),
    .free_valid         (free_valid_q),
    .free_node          (free_node_q),
    .free_place         (free_place_q),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_tag          (issue_tag),
    .issue_key          (issue_key),
    .resp_valid         (resp_valid),
    .resp_tag           (resp_tag),
    .resp_uncorrectable (resp_uncorrectable),
    .resp_data          (resp_data),
    .link_hold          (link_hold),
    .draining           (draining),
    .cfg_timeout        (cfg_timeout),
    .cfg_max_reissues   (cfg_max_reissues),
    .cfg_realign_limit  (cfg_realign_limit),
    .stale_event        (stale_event),
    .timeout_event      (timeout_event),
    .failed_event       (failed_event)
  );

  // transmit path
  tx_framer u_tx_framer (
    .clk         (core_clock),
    .rst_n       (rst_n),
    .tx_in_reset (tx_in_reset),
    .tx_started  (tx_started_core),
    .issue_valid (issue_valid),
    .issue_ready (issue_ready),
    .issue_tag   (issue_tag),
    .issue_key   (issue_key),
    .fifo_full   (fifo_full),
    .fifo_write  (fifo_write),
    .fifo_block  (fifo_block),
    .tx_running  (tx_running)
  );

  // transmit block times
  // The count restarts 512 block times before the first marker, because a far end must lose its
  // old lock, hunt over up to 65 bit slips and see 64 valid sync headers before it can find that
  // marker. Requests follow the marker and one idle.
  localparam logic [11:0] BLOCK_TIME_RESET = 12'd3584;

  assign marker_time = block_time_q == '0;

  always_ff @(posedge tx_clock) begin
    if (!tx_side_rst_n) begin
      block_time_q <= BLOCK_TIME_RESET;
      tx_started_q <= 1'b0;
    end else if (block_due[0]) begin
      block_time_q <= block_time_q + 12'd1;
      if (block_time_q == 12'd1) begin
        tx_started_q <= 1'b1;
      end
    end
  end

  sync_cell #(
    .WIDTH (1)
  ) u_sync_tx_started (
    .clk   (core_clock),
    .rst_n (rst_n),
    .d     (tx_started_q),
    .q     (tx_started_core)
  );

  // The two lanes of a pair take a block in the same transmit cycle, and only
  // when both have one, so that a request never splits across block times.
  assign fifo_read[0] = fifo_empty[1:0] == '0 && tx_started_q && !marker_time;
  assign fifo_read[1] = fifo_empty[3:2] == '0 && tx_started_q && !marker_time;

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_lane
    tx_lane_fifo #(
      .LANE (lane)
    ) u_tx_lane_fifo (
      .core_clk    (core_clock),
      .core_rst_n  (rst_n),
      .tx_in_reset (tx_in_reset),
      .write       (fifo_write[lane / 2]),
      .write_block (fifo_block[lane % 2]),
      .full        (fifo_full[lane]),
      .tx_clk      (tx_clock),
      .tx_rst_n    (tx_side_rst_n),
      .empty       (fifo_empty[lane]),
      .block_due   (block_due[lane]),
      .marker_time (marker_time),
      .read        (fifo_read[lane / 2]),
      .tx_data     (tx_data[lane])
    );
  end

  // registers
  channel_regs u_channel_regs (
    .core_clk              (core_clock),
    .rst_n                 (rst_n),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (cfg_done),
    .cfg_rdata             (cfg_rdata),
    .cfg_timeout           (cfg_timeout),
    .cfg_max_reissues      (cfg_max_reissues),
    .cfg_realign_limit     (cfg_realign_limit),
    .lanes_deskewed        (lanes_deskewed),
    .tx_running            (tx_running),
    .lane_in_reset         (lane_in_reset),
    .draining              (draining),
    .link_hold             (link_hold),
    .crc_error_event       (crc_error_event),
    .corrected_event       (corrected_event),
    .uncorrectable_event   (uncorrectable_event),
    .stale_event           (stale_event),
    .timeout_event         (timeout_event),
    .failed_event          (failed_event),
    .lane_clk              (lane_clock),
    .lane_rst_n            (lane_rst_n),
    .lane_locked           (lane_locked),
    .lane_lock_lost_toggle (lane_lock_lost_toggle),
    .lane_control          (lane_control)
  );

endmodule
