module block_lock (
  input  logic clk,
  input  logic rst_n,
  input  logic block_valid,
  input  logic sync_valid,
  output logic locked,
  output logic slip,
  output logic lock_lost_toggle
);

  logic [5:0] good_count_q;
  logic [5:0] block_count_q;
  logic [3:0] bad_count_q;
  logic lose_lock;

  assign lose_lock = locked && !sync_valid && bad_count_q == 4'd15;

  // While hunting, every invalid sync header moves the block boundary by one bit.
  assign slip = block_valid && !sync_valid && (!locked || lose_lock);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_lost_toggle <= 1'b0;
      good_count_q <= '0;
      block_count_q <= '0;
      bad_count_q <= '0;
    end else if (block_valid) begin
      if (!locked) begin
        if (!sync_valid) begin
          good_count_q <= '0;
        end else if (good_count_q == 6'd63) begin
          locked <= 1'b1;
          block_count_q <= '0;
          bad_count_q <= '0;
        end else begin
          good_count_q <= good_count_q + 6'd1;
        end
      end else if (lose_lock) begin
        locked <= 1'b0;
        lock_lost_toggle <= !lock_lost_toggle;
        good_count_q <= '0;
      end else begin
        block_count_q <= block_count_q + 6'd1;
        if (block_count_q == 6'd63) begin
          bad_count_q <= '0;
        end else if (!sync_valid) begin
          bad_count_q <= bad_count_q + 4'd1;
        end
      end
    end
  end

endmodule
