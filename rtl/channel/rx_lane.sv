module rx_lane #(
  parameter int BUFFER_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] rx_data,
  input  logic [1:0] lane_control,
  output logic lane_locked,
  output logic lane_lock_lost_toggle,
  output logic [BUFFER_DEPTH-1:0][65:0] buffer_words,
  output logic [$clog2(BUFFER_DEPTH):0] write_gray,
  input  logic [$clog2(BUFFER_DEPTH):0] read_gray
);

  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [47:0] MARKER_HIGH = 48'hA5C3_0F96_5A3C;
  localparam logic [7:0] MARKER_LOW = 8'h4B;
  localparam logic [63:0] SKIP_PAYLOAD = 64'h3C3C_3C3C_3C3C_3C55;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;

  logic [31:0] capture_q;
  logic [31:0] word_q;

  logic block_valid;
  logic [65:0] block;
  logic slip;

  logic [63:0] raw_payload;
  logic control_block;
  logic sync_invalid;
  logic idle_payload;
  logic marker;
  logic skip;
  logic [57:0] descrambler_q;
  logic [57:0] descrambler_next;
  logic [63:0] descrambled;
  logic [63:0] payload;
  logic [1:0] kind;

  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic full;
  logic write;

  // Receive data is valid from 400 ps after one rising edge at the pin to 50 ps after the next, so it is
  // captured on the falling edge and retimed to the rising edge.
  always_ff @(negedge clk) begin
    capture_q <= rx_data;
  end

  // retime and invert
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= capture_q ^ {32{lane_control[0]}};
    end
  end

  // block boundary
  gearbox_32_to_66 u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (word_q),
    .slip        (slip),
    .block_valid (block_valid),
    .block       (block)
  );

  block_lock u_block_lock (
    .clk              (clk),
    .rst_n            (rst_n),
    .block_valid      (block_valid),
    .sync_valid       (block[0] ^ block[1]),
    .locked           (lane_locked),
    .slip             (slip),
    .lock_lost_toggle (lane_lock_lost_toggle)
  );

  // block kind
  // A block with an invalid sync header takes the kind that its payload shows: a marker or a skip by
  // its raw payload, an idle by its payload after the descrambler (or its bypass), and data otherwise,
  // so that a bit error in the header does not move the frame grid.
  assign raw_payload = block[65:2];
  assign control_block = block[1:0] == SYNC_CONTROL;
  assign sync_invalid = block[0] == block[1];
  assign marker = (control_block || sync_invalid)
               && raw_payload[63:16] == MARKER_HIGH && raw_payload[7:0] == MARKER_LOW;
  assign skip = (control_block || sync_invalid) && raw_payload == SKIP_PAYLOAD;
  assign idle_payload = payload == IDLE_PAYLOAD;

  always_comb begin
    if (marker) begin
      kind = KIND_MARKER;
    end else if (control_block || (sync_invalid && idle_payload)) begin
      kind = KIND_IDLE;
    end else begin
      kind = KIND_DATA;
    end
  end

  // descrambler
  descrambler u_descrambler (
    .state      (descrambler_q),
    .scrambled  (raw_payload),
    .data       (descrambled),
    .next_state (descrambler_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descrambler_q <= '0;
    end else if (block_valid && !marker && !skip) begin
      descrambler_q <= descrambler_next;
    end
  end

  assign payload = (marker || lane_control[1]) ? raw_payload : descrambled;

  // elastic buffer write side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_sync_read_pointer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (POINTER_BITS)
  ) u_read_binary (
    .gray   (read_gray_sync),
    .binary (read_binary)
  );

  assign full = write_binary_q[INDEX_BITS] != read_binary[INDEX_BITS]
             && write_binary_q[INDEX_BITS-1:0] == read_binary[INDEX_BITS-1:0];
  assign write = block_valid && lane_locked && !skip && !full;
  assign write_binary_next = write_binary_q + POINTER_BITS'(1);

  always_ff @(posedge clk) begin
    if (write) begin
      buffer_words[write_binary_q[INDEX_BITS-1:0]] <= {kind, payload};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_binary_q <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary_q <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // The read side realigns before the earliest lane passes its hold limit, so a full buffer means the
  // depth no longer covers the skew.
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n)
    !(block_valid && lane_locked && !skip && full));

endmodule
