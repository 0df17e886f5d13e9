module descrambler (
  input  logic [57:0] state,
  input  logic [63:0] scrambled,
  output logic [63:0] data,
  output logic [57:0] next_state
);

  // state holds the last 58 scrambled bits, bit 57 the most recent
  logic [121:0] history;

  assign history = {scrambled, state};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      data[i] = history[58+i] ^ history[19+i] ^ history[i];
    end
  end

  assign next_state = history[121:64];

endmodule
