module scrambler (
  input  logic [57:0] state,
  input  logic [63:0] data,
  output logic [63:0] scrambled
);

  // State holds the last 58 scrambled bits, bit 57 the most recent, which are bits 63 to 6 of the
  // previous block. Bits 0 to 38 depend on the state alone, and bits 39 to 63 also on bits 0 to 24.
  logic [38:0] low;
  logic [63:39] high;

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      low[i] = data[i] ^ state[19+i] ^ state[i];
    end
    for (int i = 39; i < 58; i++) begin
      high[i] = data[i] ^ low[i-39] ^ state[i];
    end
    for (int i = 58; i < 64; i++) begin
      high[i] = data[i] ^ low[i-39] ^ low[i-58];
    end
  end

  assign scrambled = {high, low};

endmodule
