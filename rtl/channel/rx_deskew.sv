module rx_deskew #(
  parameter int BUFFER_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,

  // elastic buffers, written in the lane domains
  input  logic [3:0][BUFFER_DEPTH-1:0][65:0] buffer_words,
  input  logic [3:0][$clog2(BUFFER_DEPTH):0] write_gray,
  output logic [3:0][$clog2(BUFFER_DEPTH):0] read_gray,

  // lane state
  input  logic [3:0] lane_locked,
  input  logic [3:0] lane_in_reset,
  output logic lanes_deskewed,

  // block times to the frame check
  output logic stream_valid,
  output logic [3:0][63:0] stream_data,
  output logic [3:0][1:0] stream_kind,
  input  logic stream_ready
);

  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // A lane that holds its marker longer than this gives the marker up and hunts for the next one. The
  // limit sits above the deepest legal skew and four blocks below the depth, to cover the pointer delay.
  localparam logic [POINTER_BITS-1:0] HOLD_LIMIT = POINTER_BITS'(BUFFER_DEPTH - 4);

  localparam logic [1:0] KIND_MARKER = 2'd2;

  logic [3:0] lane_locked_core;
  logic [3:0] usable;

  logic [3:0][POINTER_BITS-1:0] write_gray_sync;
  logic [3:0][POINTER_BITS-1:0] write_binary;
  logic [3:0][POINTER_BITS-1:0] read_binary_q;
  logic [3:0][POINTER_BITS-1:0] read_binary_next;
  logic [3:0][POINTER_BITS-1:0] occupancy;
  logic [3:0] available;
  logic [3:0] load;
  logic [3:0][65:0] head_q;
  logic [3:0] head_valid_q;
  logic [3:0] head_marker;
  logic [3:0] head_own_marker;
  logic [3:0] over_limit_q;

  logic aligned_q;
  logic aligned_next;
  logic output_free;
  logic [3:0] pop;
  logic emit;

  // lane state into core
  sync_cell #(
    .WIDTH (4)
  ) u_sync_lane_locked (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_locked),
    .q     (lane_locked_core)
  );

  assign usable = lane_locked_core & ~lane_in_reset;

  // read side of each elastic buffer
  // The oldest block of each lane waits in head_q, so that the alignment decision starts from
  // registers and not from the buffer read mux. A head is refilled only once it is empty, which
  // still reads a lane twice as fast as it is written.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sync_cell #(
      .WIDTH (POINTER_BITS)
    ) u_sync_write_pointer (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[lane]),
      .q     (write_gray_sync[lane])
    );

    gray_to_binary #(
      .WIDTH (POINTER_BITS)
    ) u_write_binary (
      .gray   (write_gray_sync[lane]),
      .binary (write_binary[lane])
    );

    assign available[lane] = write_gray_sync[lane] != read_gray[lane];
    assign occupancy[lane] = write_binary[lane] - read_binary_q[lane] + POINTER_BITS'(head_valid_q[lane]);
    assign head_marker[lane] = head_q[lane][65:64] == KIND_MARKER;
    assign head_own_marker[lane] = head_valid_q[lane] && head_marker[lane] && head_q[lane][15:8] == 8'(lane);
    assign load[lane] = usable[lane] && available[lane] && !head_valid_q[lane];

    always_ff @(posedge clk) begin
      if (load[lane]) begin
        head_q[lane] <= buffer_words[lane][read_binary_q[lane][INDEX_BITS-1:0]];
      end
    end
  end

  // marker alignment
  assign output_free = !stream_valid || stream_ready;

  always_comb begin
    pop = '0;
    emit = 1'b0;
    aligned_next = aligned_q;

    if (!aligned_q) begin
      if (&(usable & head_own_marker)) begin
        if (output_free) begin
          pop = '1;
          emit = 1'b1;
          aligned_next = 1'b1;
        end
      end else begin
        pop = usable & head_valid_q & (~head_own_marker | over_limit_q);
      end
    end else if (!(&usable) || |over_limit_q) begin
      aligned_next = 1'b0;
    end else if (&head_valid_q && output_free) begin
      if (|head_marker && !(&head_own_marker)) begin
        aligned_next = 1'b0;
      end else begin
        pop = '1;
        emit = 1'b1;
      end
    end
  end

  // An unusable lane is emptied by moving its read pointer onto the write pointer. The lane writes
  // nothing then, so the pointers stand still.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!usable[lane]) begin
        read_binary_next[lane] = write_binary[lane];
      end else if (load[lane]) begin
        read_binary_next[lane] = read_binary_q[lane] + POINTER_BITS'(1);
      end else begin
        read_binary_next[lane] = read_binary_q[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      read_binary_q <= '0;
      read_gray <= '0;
      head_valid_q <= '0;
      over_limit_q <= '0;
      stream_valid <= 1'b0;
    end else begin
      aligned_q <= aligned_next;
      read_binary_q <= read_binary_next;
      for (int lane = 0; lane < 4; lane++) begin
        read_gray[lane] <= read_binary_next[lane] ^ (read_binary_next[lane] >> 1);
        over_limit_q[lane] <= usable[lane] && occupancy[lane] >= HOLD_LIMIT;
        if (!usable[lane]) begin
          head_valid_q[lane] <= 1'b0;
        end else if (load[lane]) begin
          head_valid_q[lane] <= 1'b1;
        end else if (pop[lane]) begin
          head_valid_q[lane] <= 1'b0;
        end
      end
      if (emit) begin
        stream_valid <= 1'b1;
      end else if (stream_ready) begin
        stream_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int lane = 0; lane < 4; lane++) begin
        stream_data[lane] <= head_q[lane][63:0];
        stream_kind[lane] <= head_q[lane][65:64];
      end
    end
  end

  assign lanes_deskewed = aligned_q;

endmodule
