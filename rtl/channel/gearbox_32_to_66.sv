module gearbox_32_to_66 (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] word,
  input  logic slip,
  output logic block_valid,
  output logic [65:0] block
);

  // Bits arrive lowest first. The window holds this word and the 65 bits before it, and a block is
  // taken once it lies wholly inside, at offset 0 to 31. Blocks are never taken in two cycles in a row.
  logic [64:0] history_q;
  logic [6:0] offset_q;
  logic [96:0] window;
  logic take;
  logic [6:0] offset_next;

  assign window = {word, history_q};
  assign take = offset_q <= 7'd31;

  always_comb begin
    if (take) begin
      offset_next = offset_q + 7'd34;
    end else begin
      offset_next = offset_q - 7'd32;
    end

    if (slip) begin
      offset_next = offset_next + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= '0;
      offset_q <= '0;
      block_valid <= 1'b0;
    end else begin
      history_q <= window[96:32];
      offset_q <= offset_next;
      block_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block <= window[7'(offset_q[4:0]) +: 66];
    end
  end

endmodule
