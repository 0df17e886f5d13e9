module secded_syndrome (
  input  logic [136:0] codeword,
  output logic [7:0] syndrome,
  output logic parity
);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      syndrome[k] = 1'b0;
      for (int position = 1; position <= 136; position++) begin
        if (position[k]) begin
          syndrome[k] = syndrome[k] ^ codeword[position];
        end
      end
    end
    parity = ^codeword;
  end

endmodule
