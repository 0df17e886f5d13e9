module tx_framer (
  input  logic clk,
  input  logic rst_n,
  input  logic tx_in_reset,

  // requests from the CAM side
  input  logic issue_valid,
  output logic issue_ready,
  input  logic [15:0] issue_tag,
  input  logic [63:0] issue_key,

  // transmit FIFOs, one block a lane
  input  logic [3:0] fifo_full,
  output logic fifo_write,
  output logic [3:0][65:0] fifo_block,

  output logic tx_running
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [7:0] REQUEST_HEADER = 8'hA1;
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;
  localparam logic [47:0] MARKER_HIGH = 48'hA5C3_0F96_5A3C;
  localparam logic [7:0] MARKER_LOW = 8'h4B;

  logic clear;

  logic issue_take;
  logic ready_q;
  logic input_valid_q;
  logic [15:0] input_tag_q;
  logic [63:0] input_key_q;
  logic [31:0] input_crc;

  logic [QUEUE_DEPTH-1:0][111:0] queue_q;
  logic [1:0] queue_head_q;
  logic [2:0] queue_count_q;
  logic [1:0] queue_tail;
  logic [2:0] queue_pop;
  logic [2:0] queue_count_next;
  logic [1:0][127:0] request;
  logic [1:0] request_valid;
  logic [3:0][63:0] payload_q;
  logic [1:0] payload_request_q;

  logic build;
  logic block_valid_q;
  logic block_marker_q;
  logic [5:0] block_count_low_q;
  logic [5:0] block_count_high_q;
  logic marker_time_q;
  logic [3:0][57:0] scrambler_q;
  logic [3:0][63:0] scrambled;

  // a transmit reset flushes everything that waits for the link
  assign clear = !rst_n || tx_in_reset;

  // request capture
  // Ready is registered and counts on a transfer in every cycle in which it is given.
  assign issue_ready = ready_q && !tx_in_reset;
  assign issue_take = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= tx_running && queue_count_next + 3'(issue_ready) < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= issue_take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      input_tag_q <= issue_tag;
      input_key_q <= issue_key;
    end
  end

  crc32_parallel #(
    .WIDTH (96)
  ) u_crc (
    .data ({REQUEST_HEADER, input_tag_q, input_key_q, 8'h00}),
    .crc  (input_crc)
  );

  // request queue
  assign queue_tail = queue_head_q + queue_count_q[1:0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      request[i] = {REQUEST_HEADER, queue_q[queue_head_q + 2'(i)][111:32], 8'h00,
                    queue_q[queue_head_q + 2'(i)][31:0]};
      request_valid[i] = queue_count_q > 3'(i);
    end
  end

  always_comb begin
    queue_pop = '0;
    if (build && !marker_time_q) begin
      queue_pop = 3'(payload_request_q[0]) + 3'(payload_request_q[1]);
    end
  end

  assign queue_count_next = queue_count_q + 3'(input_valid_q) - queue_pop;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_head_q <= queue_head_q + queue_pop[1:0];
      queue_count_q <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      queue_q[queue_tail] <= {input_tag_q, input_key_q, input_crc};
    end
  end

  // block time
  // Requests go on lanes 0-1 and 2-3, the first stream word on the lower lane. A marker goes out on
  // every lane once in 4,096 block times, unscrambled and without advancing the scramblers.
  // The block register follows the candidate block time until all four FIFOs have room, then holds
  // it for one cycle while it is written. The scramblers advance at the write, from the block itself.
  assign build = !clear && !block_valid_q && !(|fifo_full);
  assign fifo_write = block_valid_q && !clear;

  // The payload register trails the queue by a cycle. It can only be stale in the cycle after a
  // build, and no build follows a build directly.
  always_ff @(posedge clk) begin
    payload_q[0] <= request_valid[0] ? request[0][127:64] : IDLE_PAYLOAD;
    payload_q[1] <= request_valid[0] ? request[0][63:0] : IDLE_PAYLOAD;
    payload_q[2] <= request_valid[1] ? request[1][127:64] : IDLE_PAYLOAD;
    payload_q[3] <= request_valid[1] ? request[1][63:0] : IDLE_PAYLOAD;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      payload_request_q <= '0;
    end else begin
      payload_request_q <= request_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    scrambler u_scrambler (
      .state      (scrambler_q[lane]),
      .data       (payload_q[lane]),
      .scrambled  (scrambled[lane])
    );

    always_ff @(posedge clk) begin
      if (!block_valid_q) begin
        if (marker_time_q) begin
          fifo_block[lane] <= {MARKER_HIGH, 8'(lane), MARKER_LOW, SYNC_CONTROL};
        end else if (lane < 2) begin
          fifo_block[lane] <= {scrambled[lane], payload_request_q[0] ? SYNC_DATA : SYNC_CONTROL};
        end else begin
          fifo_block[lane] <= {scrambled[lane], payload_request_q[1] ? SYNC_DATA : SYNC_CONTROL};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        scrambler_q[lane] <= '0;
      end else if (fifo_write && !block_marker_q) begin
        scrambler_q[lane] <= fifo_block[lane][65:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!block_valid_q) begin
      block_marker_q <= marker_time_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      block_valid_q <= 1'b0;
      block_count_low_q <= '0;
      block_count_high_q <= '0;
      marker_time_q <= 1'b1;
    end else begin
      block_valid_q <= build;
      if (build) begin
        block_count_low_q <= block_count_low_q + 6'd1;
        if (&block_count_low_q) begin
          block_count_high_q <= block_count_high_q + 6'd1;
        end
        marker_time_q <= &{block_count_high_q, block_count_low_q};
      end
    end
  end

  // The first block time after a reset is a marker and the second one is idle, which brings the far
  // end's descramblers back in step before any request is taken.
  always_ff @(posedge clk) begin
    if (clear) begin
      tx_running <= 1'b0;
    end else if (fifo_write && block_count_high_q == '0 && block_count_low_q == 6'd2) begin
      tx_running <= 1'b1;
    end
  end

endmodule
