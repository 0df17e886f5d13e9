module tx_lane_fifo #(
  parameter int LANE = 0
) (
  // core side
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic tx_in_reset,
  input  logic write,
  input  logic [65:0] write_block,
  output logic full,

  // transmit side
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic empty,
  output logic block_due,
  input  logic marker_time,
  input  logic read,
  output logic [31:0] tx_data
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // The FIFO holds request blocks only. The pointer round trip between the domains takes up to
  // about 3.3 block times, so four blocks keep a backlog of requests flowing.
  localparam logic [POINTER_BITS-1:0] FILL_LIMIT = POINTER_BITS'(DEPTH);

  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam logic [47:0] MARKER_HIGH = 48'hA5C3_0F96_5A3C;
  localparam logic [7:0] MARKER_LOW = 8'h4B;

  logic core_side_rst_n;
  logic [DEPTH-1:0][65:0] storage_q;
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic [POINTER_BITS-1:0] read_binary_core;
  logic [POINTER_BITS-1:0] occupancy;

  logic [POINTER_BITS-1:0] write_gray_tx;
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [1:0] settle_q;
  logic take;
  logic [65:0] source;
  logic [57:0] scrambler_q;
  logic [63:0] scrambled;
  logic [65:0] block;

  // The core side is emptied by a core reset and by the transmit reset as the core sees it. The
  // transmit domain reset already contains the core reset.
  assign core_side_rst_n = core_rst_n && !tx_in_reset;

  // write side
  assign write_binary_next = write_binary_q + POINTER_BITS'(write);

  always_ff @(posedge core_clk) begin
    if (write) begin
      storage_q[write_binary_q[INDEX_BITS-1:0]] <= write_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_sync_read_pointer (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_core)
  );

  gray_to_binary #(
    .WIDTH (POINTER_BITS)
  ) u_read_binary (
    .gray   (read_gray_core),
    .binary (read_binary_core)
  );

  // Full is registered from the pointers of the previous cycle. The framer writes only in the
  // cycle after it has seen room, so a stale full can only hold a write back by a cycle.
  assign occupancy = write_binary_q - read_binary_core;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      full <= 1'b0;
    end else if (write) begin
      full <= occupancy >= FILL_LIMIT - POINTER_BITS'(1);
    end else begin
      full <= occupancy >= FILL_LIMIT;
    end
  end

  // read side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_sync_write_pointer (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_tx)
  );

  // After a transmit reset the core side may still hold its old write pointer for a few core
  // cycles, so nothing is read until four cycles after the release, when the synchronized pointer
  // has seen the core side emptied.
  assign empty = settle_q != 2'd3 || write_gray_tx == read_gray_q;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  // block source
  // A lane with no block to send carries a scrambled idle. Once in 4,096 block times every lane
  // carries a marker instead, which goes out unscrambled and leaves the scrambler as it is.
  assign take = block_due && read;
  assign source = take ? storage_q[read_binary_q[INDEX_BITS-1:0]] : {IDLE_PAYLOAD, SYNC_CONTROL};
  assign read_binary_next = read_binary_q + POINTER_BITS'(take);

  scrambler u_scrambler (
    .state     (scrambler_q),
    .data      (source[65:2]),
    .scrambled (scrambled)
  );

  always_comb begin
    if (marker_time) begin
      block = {MARKER_HIGH, 8'(LANE), MARKER_LOW, SYNC_CONTROL};
    end else begin
      block = {scrambled, source[1:0]};
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      scrambler_q <= '0;
    end else if (block_due && !marker_time) begin
      scrambler_q <= scrambled[63:6];
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  gearbox_66_to_32 u_gearbox (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .block_due (block_due),
    .block     (block),
    .word      (tx_data)
  );

  write_check: assert property (@(posedge core_clk) disable iff (!core_side_rst_n) !(write && full));

endmodule
