`timescale 1ns/1ps

// Frames are followed by content, since no tag reaches the pins or the staging write: each raw
// block is found among the pin words, its descrambled payload in the frame, the frame's tag in the
// response, and the response data in the staging write.
package receive_latency_trace;
  realtime last_word_ps [string];
  realtime tag_ps [string];
  realtime data_ps [string];
  int unmatched_blocks;
  int unmatched_frames;
  int unmatched_writes;

  function automatic int channel_of(string path);
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_channel") return path[i + 9] - "0";
      if (path.substr(i, i + 8) == "u_staging") return path[i + 9] - "0";
    end
    return -1;
  endfunction
endpackage

module receive_latency_lane (
  input logic clk,
  input logic [31:0] rx_data,
  input logic write,
  input logic [1:0] kind,
  input logic [65:0] block,
  input logic [63:0] payload
);
  import receive_latency_trace::*;

  localparam int WORDS = 8;

  int channel;
  logic [31:0] words [WORDS];
  realtime word_ps [WORDS];

  initial begin
    channel = channel_of($sformatf("%m"));
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      word_ps[i] = 0;
    end
  end

  // words as captured on the falling edge, newest first
  always @(negedge clk) begin
    for (int i = WORDS - 1; i > 0; i--) begin
      words[i] = words[i - 1];
      word_ps[i] = word_ps[i - 1];
    end
    words[0] = rx_data;
    word_ps[0] = $realtime * 1000.0;
  end

  // The block's bits arrive lowest first, so the word that holds bit 65 is its last at the pin.
  // Lanes may be inverted, so both senses are searched.
  always @(posedge clk) begin
    logic [WORDS*32-1:0] stream;
    bit found;
    if (write && kind == 2'd0) begin
      for (int i = 0; i < WORDS; i++) stream[i*32 +: 32] = words[WORDS - 1 - i];
      found = 0;
      for (int offset = WORDS * 32 - 66; offset >= 0 && !found; offset--) begin
        if (stream[offset +: 66] == block || stream[offset +: 66] == ~block) begin
          last_word_ps[$sformatf("%0d:%h", channel, payload)] = word_ps[WORDS - 1 - (offset + 65) / 32];
          found = 1;
        end
      end
      if (!found) unmatched_blocks++;
    end
  end
endmodule

module receive_latency_frame (
  input logic clk,
  input logic frame_valid_q,
  input logic [191:0] frame_q,
  input logic resp_valid,
  input logic resp_uncorrectable,
  input logic [15:0] resp_tag,
  input logic [127:0] resp_data
);
  import receive_latency_trace::*;

  int channel;
  initial channel = channel_of($sformatf("%m"));

  // The lanes skew against each other, so the frame's last word at the pins is the latest of its
  // three blocks, whichever lane carried it.
  always @(posedge clk) begin
    string key;
    realtime latest_ps;
    int found;
    if (frame_valid_q) begin
      latest_ps = 0;
      found = 0;
      for (int word = 0; word < 3; word++) begin
        key = $sformatf("%0d:%h", channel, frame_q[word*64 +: 64]);
        if (last_word_ps.exists(key)) begin
          if (last_word_ps[key] > latest_ps) latest_ps = last_word_ps[key];
          last_word_ps.delete(key);
          found++;
        end
      end
      if (found == 3) tag_ps[$sformatf("%0d:%h", channel, frame_q[184:169])] = latest_ps;
      else unmatched_frames++;
    end
    if (resp_valid && !resp_uncorrectable) begin
      key = $sformatf("%0d:%h", channel, resp_tag);
      if (tag_ps.exists(key)) begin
        data_ps[$sformatf("%0d:%h", channel, resp_data)] = tag_ps[key];
        tag_ps.delete(key);
      end
    end
  end
endmodule

module receive_latency_staging (
  input logic clk,
  input logic ce,
  input logic we,
  input logic [127:0] wdata
);
  import receive_latency_trace::*;

  int channel;
  realtime previous_edge_ps;
  realtime period_ps;

  initial begin
    channel = channel_of($sformatf("%m"));
    previous_edge_ps = 0;
    period_ps = 0;
  end

  always @(posedge clk) begin
    string key;
    realtime now_ps;
    now_ps = $realtime * 1000.0;
    if (previous_edge_ps > 0) period_ps = now_ps - previous_edge_ps;
    previous_edge_ps = now_ps;
    if (ce && we && period_ps > 0) begin
      key = $sformatf("%0d:%h", channel, wdata);
      if (data_ps.exists(key)) begin
        $display("LATENCY channel %0d last word %0.0f ps written %0.0f ps period %0.1f ps cycles %0.2f",
                 channel, data_ps[key], now_ps, period_ps, (now_ps - data_ps[key]) / period_ps);
        data_ps.delete(key);
      end else begin
        unmatched_writes++;
      end
    end
  end
endmodule

bind rx_lane receive_latency_lane u_receive_latency (
  .clk(clk), .rx_data(rx_data), .write(write), .kind(kind), .block(block), .payload(payload)
);
bind rx_frame receive_latency_frame u_receive_latency (
  .clk(clk), .frame_valid_q(frame_valid_q), .frame_q(frame_q), .resp_valid(resp_valid),
  .resp_uncorrectable(resp_uncorrectable), .resp_tag(resp_tag), .resp_data(resp_data)
);
bind sram_256x128 receive_latency_staging u_receive_latency (.clk(clk), .ce(ce), .we(we), .wdata(wdata));

module receive_latency_probe;
  import receive_latency_trace::*;

  rhodora_adj_tb bench ();

  final begin
    $display("LATENCY unmatched blocks %0d frames %0d writes %0d", unmatched_blocks, unmatched_frames, unmatched_writes);
    $display("LATENCY END");
  end
endmodule
