module rx_frame (
  input  logic clk,
  input  logic rst_n,

  // block times from deskew
  input  logic stream_valid,
  input  logic [3:0][63:0] stream_data,
  input  logic [3:0][1:0] stream_kind,
  output logic stream_ready,

  input  logic draining,

  // responses to the CAM side
  output logic resp_valid,
  output logic [15:0] resp_tag,
  output logic resp_uncorrectable,
  output logic [127:0] resp_data,

  // event pulses
  output logic crc_error_event,
  output logic corrected_event,
  output logic uncorrectable_event
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [6:0] FRAME_HEADER = 7'h51;

  logic take;
  logic marker_time;
  logic [3:0] data_word;
  logic [3:0][1:0] slot;
  logic [2:0] count;
  logic [3:0][63:0] compact;

  logic [3:0][63:0] compact_q;
  logic compact_valid_q;
  logic merge;
  logic [5:0][63:0] words;

  logic [1:0][63:0] partial_q;
  logic [1:0] partial_count_q;
  logic [1:0] partial_count_next;
  logic [3:0] outcome_held;
  logic [3:0] outcome_left;
  logic [3:0] outcome;
  logic [2:0] place_q;
  logic first_frame_q;
  logic second_frame_q;
  logic [1:0] leftover_q;
  logic [191:0] pending_q;
  logic pending_valid_q;
  logic [191:0] frame_q;
  logic frame_valid_q;

  logic [31:0] crc_high;
  logic [31:0] crc_low;
  logic [31:0] crc_zero;
  logic [7:0] syndrome_high;
  logic [7:0] syndrome_low;
  logic parity_high;
  logic parity_low;

  logic check_valid_q;
  logic header_ok_q;
  logic [31:0] crc_high_q;
  logic [31:0] crc_low_q;
  logic [15:0] tag_q;
  logic [136:0] codeword_q;
  logic [7:0] syndrome_high_q;
  logic [7:0] syndrome_low_q;
  logic parity_high_q;
  logic parity_low_q;

  logic [31:0] crc_difference;
  logic [7:0] syndrome;
  logic parity;
  logic [127:0] corrected_data;
  logic corrected;
  logic uncorrectable;
  logic frame_good;

  // A block time can complete two frames, and the second one waits a cycle in pending_q.
  assign stream_ready = !compact_valid_q || !pending_valid_q;
  assign take = stream_valid && stream_ready;
  assign merge = compact_valid_q && !pending_valid_q;

  // idle words leave the stream here
  always_comb begin
    marker_time = 1'b0;
    count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      data_word[lane] = stream_kind[lane] == KIND_DATA;
      marker_time = marker_time || stream_kind[lane] == KIND_MARKER;
      slot[lane] = count[1:0];
      count = count + 3'(data_word[lane]);
    end

    for (int k = 0; k < 4; k++) begin
      compact[k] = '0;
      for (int lane = k; lane < 4; lane++) begin
        if (data_word[lane] && slot[lane] == 2'(k)) begin
          compact[k] = compact[k] | stream_data[lane];
        end
      end
    end
  end

  // The outcome of a merge (first frame, second frame, words left over) is looked up when its block
  // time is taken, so that the wide merge muxes are steered from registers. Both partial counts that
  // this cycle can leave are looked up, and the merge picks one at the end.
  typedef logic [63:0][3:0] outcome_table_t;

  function automatic outcome_table_t outcome_table();
    outcome_table_t table_out;
    int total;
    for (int index = 0; index < 64; index++) begin
      total = index >> 4;
      for (int lane = 0; lane < 4; lane++) begin
        total = total + ((index >> lane) & 1);
      end
      if (total >= 6) begin
        table_out[index] = 4'b1100;
      end else if (total >= 3) begin
        table_out[index] = {2'b10, 2'(total - 3)};
      end else begin
        table_out[index] = {2'b00, 2'(total)};
      end
    end
    return table_out;
  endfunction

  localparam outcome_table_t OUTCOME = outcome_table();

  assign partial_count_next = merge ? leftover_q : partial_count_q;
  assign outcome_held = OUTCOME[{partial_count_q, data_word}];
  assign outcome_left = OUTCOME[{leftover_q, data_word}];
  assign outcome = merge ? outcome_left : outcome_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compact_valid_q <= 1'b0;
    end else if (take) begin
      compact_valid_q <= 1'b1;
    end else if (merge) begin
      compact_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      compact_q <= compact;
      place_q <= 3'b001 << partial_count_next;
      first_frame_q <= outcome[3];
      second_frame_q <= outcome[2];
      leftover_q <= marker_time ? 2'd0 : outcome[1:0];
    end
  end

  // frame assembly
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      words[k] = '0;
      for (int held = 0; held < 3; held++) begin
        if (place_q[held]) begin
          if (k < held) begin
            words[k] = partial_q[k];
          end else if (k - held < 4) begin
            words[k] = compact_q[k - held];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_count_q <= '0;
      pending_valid_q <= 1'b0;
      frame_valid_q <= 1'b0;
    end else if (pending_valid_q) begin
      pending_valid_q <= 1'b0;
      frame_valid_q <= 1'b1;
    end else if (merge) begin
      partial_count_q <= leftover_q;
      frame_valid_q <= first_frame_q;
      pending_valid_q <= second_frame_q;
    end else begin
      frame_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid_q) begin
      frame_q <= pending_q;
    end else if (merge) begin
      frame_q <= {words[0], words[1], words[2]};
      pending_q <= {words[3], words[4], words[5]};
      if (first_frame_q) begin
        partial_q <= {words[4], words[3]};
      end else begin
        partial_q <= {words[1], words[0]};
      end
    end
  end

  // CRC and syndrome
  // Both codes are linear, so each is taken in two halves here and the halves are joined in the next
  // cycle. The CRC of an all-zero frame stands for the start value that both halves carry.
  crc32_parallel #(
    .WIDTH (160)
  ) u_crc_high (
    .data ({frame_q[191:112], 80'd0}),
    .crc  (crc_high)
  );

  crc32_parallel #(
    .WIDTH (160)
  ) u_crc_low (
    .data ({80'd0, frame_q[111:32]}),
    .crc  (crc_low)
  );

  crc32_parallel #(
    .WIDTH (160)
  ) u_crc_zero (
    .data (160'd0),
    .crc  (crc_zero)
  );

  secded_syndrome u_syndrome_high (
    .codeword ({frame_q[168:100], 68'd0}),
    .syndrome (syndrome_high),
    .parity   (parity_high)
  );

  secded_syndrome u_syndrome_low (
    .codeword ({69'd0, frame_q[99:32]}),
    .syndrome (syndrome_low),
    .parity   (parity_low)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= frame_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid_q) begin
      header_ok_q <= frame_q[191:185] == FRAME_HEADER;
      crc_high_q <= crc_high;
      crc_low_q <= crc_low ^ frame_q[31:0];
      tag_q <= frame_q[184:169];
      codeword_q <= frame_q[168:32];
      syndrome_high_q <= syndrome_high;
      syndrome_low_q <= syndrome_low;
      parity_high_q <= parity_high;
      parity_low_q <= parity_low;
    end
  end

  // correction and response
  assign crc_difference = crc_high_q ^ crc_low_q ^ crc_zero;
  assign syndrome = syndrome_high_q ^ syndrome_low_q;
  assign parity = parity_high_q ^ parity_low_q;

  secded_decode u_decode (
    .codeword      (codeword_q),
    .syndrome      (syndrome),
    .parity        (parity),
    .data          (corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign frame_good = header_ok_q && crc_difference == '0;

  // Frames that arrive while the channel drains are dropped without being counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      crc_error_event <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      resp_valid <= check_valid_q && frame_good && !draining;
      crc_error_event <= check_valid_q && !frame_good && !draining;
      corrected_event <= check_valid_q && frame_good && !draining && corrected;
      uncorrectable_event <= check_valid_q && frame_good && !draining && uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      resp_tag <= tag_q;
      resp_data <= corrected_data;
      resp_uncorrectable <= uncorrectable;
    end
  end

endmodule
