module gearbox_66_to_32 (
  input  logic clk,
  input  logic rst_n,
  output logic block_due,
  input  logic [65:0] block,
  output logic [31:0] word
);

  // Bits leave lowest first. Fewer than 32 bits held means a block is loaded in this cycle, which
  // happens 16 times in 33 cycles and never twice in a row.
  logic [64:0] held_q;
  logic [6:0] held_count_q;
  logic [96:0] combined;

  assign block_due = held_count_q < 7'd32;

  always_comb begin
    combined = 97'(held_q);
    if (block_due) begin
      combined = combined | (97'(block) << held_count_q[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      held_count_q <= '0;
      word <= '0;
    end else begin
      word <= combined[31:0];
      held_q <= combined[96:32];
      if (block_due) begin
        held_count_q <= held_count_q + 7'd34;
      end else begin
        held_count_q <= held_count_q - 7'd32;
      end
    end
  end

endmodule
