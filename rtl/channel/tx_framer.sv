module tx_framer (
  input  logic clk,
  input  logic rst_n,
  input  logic tx_in_reset,
  input  logic tx_started,

  // requests from the CAM side
  input  logic issue_valid,
  output logic issue_ready,
  input  logic [15:0] issue_tag,
  input  logic [63:0] issue_key,

  // transmit FIFOs, one block a lane, written a lane pair at a time
  input  logic [3:0] fifo_full,
  output logic [1:0] fifo_write,
  output logic [1:0][65:0] fifo_block,

  output logic tx_running
);

  localparam int QUEUE_DEPTH = 4;

  localparam logic [7:0] REQUEST_HEADER = 8'hA1;
  localparam logic [1:0] SYNC_DATA = 2'b10;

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
  logic [2:0] queue_count_next;
  logic [127:0] request;

  logic pair_q;
  logic pair_full;
  logic write;

  logic restart_seen_q;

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
  assign queue_count_next = queue_count_q + 3'(input_valid_q) - 3'(write);

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_head_q <= queue_head_q + 2'(write);
      queue_count_q <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      queue_q[queue_tail] <= {input_tag_q, input_key_q, input_crc};
    end
  end

  // lane pair write
  // Each request goes alone into the FIFOs of one lane pair, lanes 0-1 and 2-3 in turn, the first
  // stream word on the lower lane. The transmit side takes from both pairs in one block time and
  // fills an empty pair with idles, so a request never waits for a partner or for a block boundary.
  assign request = {REQUEST_HEADER, queue_q[queue_head_q][111:32], 8'h00, queue_q[queue_head_q][31:0]};
  assign pair_full = pair_q ? |fifo_full[3:2] : |fifo_full[1:0];
  assign write = !clear && queue_count_q != '0 && !pair_full;

  assign fifo_write[0] = write && !pair_q;
  assign fifo_write[1] = write && pair_q;
  assign fifo_block[0] = {request[127:64], SYNC_DATA};
  assign fifo_block[1] = {request[63:0], SYNC_DATA};

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_q <= 1'b0;
    end else if (write) begin
      pair_q <= !pair_q;
    end
  end

  // transmit running
  // The transmit side reports its first marker and idle as sent. After a short reset pulse the
  // synchronized flag can still show the previous start when tx_in_reset falls, so it must be seen
  // low once before it is believed.
  always_ff @(posedge clk) begin
    if (clear) begin
      restart_seen_q <= 1'b0;
      tx_running <= 1'b0;
    end else begin
      restart_seen_q <= restart_seen_q || !tx_started;
      tx_running <= restart_seen_q && tx_started;
    end
  end

endmodule
