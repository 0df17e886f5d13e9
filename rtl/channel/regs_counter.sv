module regs_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic increment,
  output logic [31:0] count
);

  // a clear wins over an event in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= '0;
    else if (increment && count != '1)
      count <= count + 32'd1;
  end

endmodule
