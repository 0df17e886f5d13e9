module slot_finder #(
  parameter int INDEX_BITS = 8
) (
  input  logic [(1 << INDEX_BITS)-1:0] used,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SLOTS = 1 << INDEX_BITS;

  logic [SLOTS-1:0] level_found;
  logic [SLOTS-1:0][INDEX_BITS-1:0] level_index;

  // Pairs are merged level by level, so the lowest free slot is found through
  // INDEX_BITS stages of two-input logic rather than a chain over every slot.
  always_comb begin
    level_found = ~used;
    level_index = '0;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (SLOTS >> (level + 1)); node++) begin
        if (level_found[2 * node]) begin
          level_index[node] = level_index[2 * node];
        end else begin
          level_index[node] = level_index[2 * node + 1];
          level_index[node][level] = 1'b1;
        end
        level_found[node] = level_found[2 * node] | level_found[2 * node + 1];
      end
    end
    found = level_found[0];
    index = level_index[0];
  end

endmodule
