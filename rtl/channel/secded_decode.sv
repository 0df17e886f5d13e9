module secded_decode (
  input  logic [136:0] codeword,
  input  logic [7:0] syndrome,
  input  logic parity,
  output logic [127:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // data bits sit at the positions that are not powers of two, in ascending order
  typedef logic [127:0][7:0] position_table_t;

  function automatic position_table_t data_positions();
    position_table_t table_out;
    int index;
    index = 0;
    for (int position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_out[index] = 8'(position);
        index++;
      end
    end
    return table_out;
  endfunction

  localparam position_table_t DATA_POSITION = data_positions();

  logic single;

  assign single = parity && syndrome <= 8'd136;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      data[i] = codeword[DATA_POSITION[i]] ^ (single && syndrome == DATA_POSITION[i]);
    end
  end

  assign corrected = single;
  assign uncorrectable = parity ? syndrome > 8'd136 : syndrome != 8'd0;

endmodule
