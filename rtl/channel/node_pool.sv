module node_pool (
  input  logic clk,
  input  logic rst_n,

  // node offered to the CAM
  input  logic take,
  output logic [adj_pkg::NODE_BITS-1:0] node,
  output logic node_valid,

  // nodes returned by the waiter walk
  input  logic free_valid,
  input  logic [adj_pkg::NODE_BITS-1:0] free_node
);

  localparam int NODES = adj_pkg::NODES;
  localparam int NODE_BITS = adj_pkg::NODE_BITS;

  logic [NODES-1:0] free_map;
  logic [NODES-1:0] returned;
  logic [NODES-1:0] refill_select;
  logic [NODE_BITS-1:0] refill_node;
  logic [NODE_BITS-1:0] second;
  logic [1:0] held;
  logic refill;

  // lowest free node
  // The prefix OR is built in log2(NODES) steps, so the pick is a tree and not a chain.
  logic [NODES-1:0] free_below;

  always_comb begin
    free_below = free_map;
    for (int step = 1; step < NODES; step = step * 2)
      free_below = free_below | (free_below << step);
    refill_select = free_map & ~(free_below << 1);
  end

  always_comb begin
    for (int b = 0; b < NODE_BITS; b++) begin
      refill_node[b] = 1'b0;
      for (int i = 0; i < NODES; i++)
        if (i[b])
          refill_node[b] = refill_node[b] | refill_select[i];
    end
  end

  always_comb begin
    for (int i = 0; i < NODES; i++)
      returned[i] = free_valid & (free_node == NODE_BITS'(i));
  end

  // the CAM may take a node in every cycle and knows it only late in the cycle, so two nodes
  // are kept ready and the bitmap refills them from registered state only.
  assign refill = (held != 2'd2) & (free_map != '0);
  assign node_valid = held != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      held <= 2'd0;
    end else begin
      free_map <= (free_map & ~(refill ? refill_select : '0)) | returned;
      held <= take ? held + 2'(refill) - 2'd1 : held + 2'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (held == 2'd0 || (held == 2'd1 && take))
      node <= refill_node;
    else if (held == 2'd2 && take)
      node <= second;
  end

  always_ff @(posedge clk) begin
    if (held == 2'd1)
      second <= refill_node;
  end

  // no node handed out twice
  assert property (@(posedge clk) disable iff (!rst_n) take |-> node_valid);
  assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_node]);
  assert property (@(posedge clk) disable iff (!rst_n) free_valid && held != 2'd0 |-> free_node != node);
  assert property (@(posedge clk) disable iff (!rst_n) free_valid && held == 2'd2 |-> free_node != second);
  assert property (@(posedge clk) disable iff (!rst_n) held != 2'd0 |-> !free_map[node]);
  assert property (@(posedge clk) disable iff (!rst_n) held == 2'd2 |-> !free_map[second] && second != node);

endmodule
