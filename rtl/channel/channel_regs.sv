module channel_regs (
  input  logic core_clk,
  input  logic rst_n,

  // register access
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [adj_pkg::CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [adj_pkg::CFG_DATA_BITS-1:0] cfg_wdata,
  output logic cfg_done,
  output logic [adj_pkg::CFG_DATA_BITS-1:0] cfg_rdata,

  // register values
  output logic [15:0] cfg_timeout,
  output logic [3:0] cfg_max_reissues,
  output logic [23:0] cfg_realign_limit,

  // link state
  input  logic lanes_deskewed,
  input  logic tx_running,
  input  logic [3:0] lane_in_reset,
  output logic draining,
  output logic link_hold,

  // event pulses
  input  logic crc_error_event,
  input  logic corrected_event,
  input  logic uncorrectable_event,
  input  logic stale_event,
  input  logic timeout_event,
  input  logic failed_event,

  // lane domains
  input  logic [3:0] lane_clk,
  input  logic [3:0] lane_rst_n,
  input  logic [3:0] lane_locked,
  input  logic [3:0] lane_lock_lost_toggle,
  output logic [3:0][1:0] lane_control
);

  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [3:0] MAX_REISSUES_RESET = 4'd4;
  localparam logic [19:0] DRAIN_TIME_RESET = 20'd1024;
  localparam logic [23:0] REALIGN_LIMIT_RESET = 24'd32768;

  // register offsets
  localparam logic [7:0] ADDR_TIMEOUT = 8'h00;
  localparam logic [7:0] ADDR_MAX_REISSUES = 8'h01;
  localparam logic [7:0] ADDR_DRAIN_TIME = 8'h02;
  localparam logic [7:0] ADDR_REALIGN_LIMIT = 8'h03;
  localparam logic [7:0] ADDR_LINK_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_LANE_CONTROL = 8'h10;
  localparam logic [7:0] ADDR_LANE_ERRORS = 8'h14;

  localparam int CORE_COUNTERS = 6;
  localparam int DRAIN_COUNT_BITS = $clog2(DRAIN_TIME_RESET);

  logic access_valid_q;
  logic access_write_q;
  logic [7:0] access_addr_q;
  logic [23:0] access_wdata_q;
  logic register_write;
  logic lane_access;

  logic [19:0] drain_time_q;
  logic [DRAIN_COUNT_BITS-1:0] drain_count_q;
  logic draining_next;

  logic [CORE_COUNTERS-1:0] event_q;
  logic [CORE_COUNTERS-1:0][31:0] core_count;
  logic [3:0][31:0] lane_errors;

  logic [3:0] lane_locked_core;
  logic [3:0] lane_access_valid;
  logic [3:0] lane_access_done;
  logic [3:0][1:0] lane_access_rdata;
  logic [31:0] read_data;
  logic [31:0] lane_read_data;

  // access capture
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else begin
      access_valid_q <= cfg_valid;
      if (cfg_valid) begin
        access_write_q <= cfg_write;
        access_addr_q <= cfg_addr;
        access_wdata_q <= cfg_wdata[23:0];
      end
    end
  end

  assign register_write = access_valid_q && access_write_q;
  assign lane_access = access_addr_q[7:2] == ADDR_LANE_CONTROL[7:2];

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      cfg_max_reissues <= MAX_REISSUES_RESET;
      drain_time_q <= DRAIN_TIME_RESET;
      cfg_realign_limit <= REALIGN_LIMIT_RESET;
    end else if (register_write) begin
      if (access_addr_q == ADDR_TIMEOUT)
        cfg_timeout <= access_wdata_q[15:0];
      if (access_addr_q == ADDR_MAX_REISSUES)
        cfg_max_reissues <= access_wdata_q[3:0];
      if (access_addr_q == ADDR_DRAIN_TIME)
        drain_time_q <= access_wdata_q[19:0];
      if (access_addr_q == ADDR_REALIGN_LIMIT)
        cfg_realign_limit <= access_wdata_q[23:0];
    end
  end

  // drain timer
  // The counter starts from DRAIN_TIME's reset value, because the register
  // itself is cleared by the same core reset. A written value is never used.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      drain_count_q <= DRAIN_COUNT_BITS'(DRAIN_TIME_RESET - 20'd1);
    else if (drain_count_q != '0)
      drain_count_q <= drain_count_q - DRAIN_COUNT_BITS'(1);
  end

  assign draining_next = draining && drain_count_q != '0;

  // link state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
      link_hold <= 1'b0;
    end else begin
      draining <= draining_next;
      link_hold <= !draining_next && (!tx_running || !lanes_deskewed);
    end
  end

  // core event counters
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      event_q <= '0;
    else
      event_q <= {failed_event, timeout_event, stale_event, uncorrectable_event, corrected_event, crc_error_event};
  end

  for (genvar index = 0; index < CORE_COUNTERS; index++) begin : g_counter
    regs_counter u_counter (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .clear     (register_write && access_addr_q == ADDR_CRC_ERRORS + 8'(index)),
      .increment (event_q[index]),
      .count     (core_count[index])
    );
  end

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lock_lost_core;
    logic lock_lost_seen_q;
    logic lock_lost_event;

    sync_cell #(
      .WIDTH (1)
    ) u_sync_locked (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (lane_locked[lane]),
      .q     (lane_locked_core[lane])
    );

    // The toggle takes one stage more than the lane reset view, so that
    // the clearing of the toggle by a lane reset always lands under the mask.
    sync_cell #(
      .WIDTH  (1),
      .STAGES (3)
    ) u_sync_lock_lost (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (lane_lock_lost_toggle[lane]),
      .q     (lock_lost_core)
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        lock_lost_seen_q <= 1'b0;
      else
        lock_lost_seen_q <= lock_lost_core;
    end

    assign lock_lost_event = lock_lost_core != lock_lost_seen_q && !lane_in_reset[lane];

    regs_counter u_lane_errors (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .clear     (register_write && access_addr_q == ADDR_LANE_ERRORS + 8'(lane)),
      .increment (lock_lost_event),
      .count     (lane_errors[lane])
    );

    assign lane_access_valid[lane] = access_valid_q && lane_access && access_addr_q[1:0] == 2'(lane);

    regs_lane_control u_lane_control (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .lane_in_reset (lane_in_reset[lane]),
      .access_valid  (lane_access_valid[lane]),
      .access_write  (access_write_q),
      .access_wdata  (access_wdata_q[1:0]),
      .access_done   (lane_access_done[lane]),
      .access_rdata  (lane_access_rdata[lane]),
      .lane_clk      (lane_clk[lane]),
      .lane_rst_n    (lane_rst_n[lane]),
      .lane_control  (lane_control[lane])
    );
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (access_addr_q)
      ADDR_TIMEOUT:
        read_data = 32'(cfg_timeout);
      ADDR_MAX_REISSUES:
        read_data = 32'(cfg_max_reissues);
      ADDR_DRAIN_TIME:
        read_data = 32'(drain_time_q);
      ADDR_REALIGN_LIMIT:
        read_data = 32'(cfg_realign_limit);
      ADDR_LINK_STATUS:
        read_data = {20'd0, lane_in_reset, link_hold, draining, tx_running, lanes_deskewed, lane_locked_core};
      default:
        read_data = '0;
    endcase
    for (int index = 0; index < CORE_COUNTERS; index++) begin
      if (access_addr_q == ADDR_CRC_ERRORS + 8'(index))
        read_data = core_count[index];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (access_addr_q == ADDR_LANE_ERRORS + 8'(lane))
        read_data = lane_errors[lane];
    end
  end

  always_comb begin
    lane_read_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_access_done[lane])
        lane_read_data[1:0] = lane_access_rdata[lane];
    end
  end

  // completion
  // Writes return zero read data.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      if (access_valid_q && !lane_access) begin
        cfg_done <= 1'b1;
        cfg_rdata <= access_write_q ? '0 : read_data;
      end else if (lane_access_done != '0) begin
        cfg_done <= 1'b1;
        cfg_rdata <= access_write_q ? '0 : lane_read_data;
      end
    end
  end

  // one access at a time
  assert property (@(posedge core_clk) disable iff (!rst_n) cfg_valid |-> !access_valid_q);

endmodule
