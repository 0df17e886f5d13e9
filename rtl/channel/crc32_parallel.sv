module crc32_parallel #(
  parameter int WIDTH = 96
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Bit WIDTH of each row stands for the 0xFFFFFFFF start value, so every CRC bit is a single XOR
  // reduction over the data.
  typedef logic [31:0][WIDTH:0] matrix_t;

  function automatic matrix_t crc_matrix();
    matrix_t state;
    logic [WIDTH:0] feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = '0;
      state[j][WIDTH] = 1'b1;
    end
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = state[31];
      feedback[i] = ~feedback[i];
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? state[j-1] ^ feedback : state[j-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam matrix_t MATRIX = crc_matrix();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^({1'b1, data} & MATRIX[j]);
    end
  end

endmodule
