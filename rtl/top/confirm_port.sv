module confirm_port (
  input  logic clk,
  input  logic rst_n,

  // decision port
  input  logic confirm_valid,
  input  logic [47:0] confirm_data,

  // Words behind the scan point have had their decision, and their flags are
  // cleared, so the window for a decision starts at the scan point.
  input  logic [adj_pkg::SEQ_BITS-1:0] scan_seq,
  input  logic [adj_pkg::SEQ_BITS-1:0] tail_seq,

  // decided flag of the slot under check
  output logic [adj_pkg::SLOT_BITS-1:0] check_slot,
  input  logic check_decided,

  // configuration words whose entry is not yet written
  input  logic [3:0] cfg_held_valid,
  input  logic [3:0][adj_pkg::SLOT_BITS-1:0] cfg_held_slot,

  // decision to the order buffer
  output logic decide_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] decide_slot,
  output logic decide_confirm,

  output logic protocol_error
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;

  logic valid_q;
  logic [47:0] data_q;

  logic [SEQ_BITS-1:0] seq;
  logic [SEQ_BITS-1:0] offset;
  logic [SEQ_BITS-1:0] count;
  logic reserved_set;
  logic in_window;
  logic already_decided;
  logic is_cfg;
  logic accept;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= confirm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm_valid) begin
      data_q <= confirm_data;
    end
  end

  // checks
  assign seq = data_q[SEQ_BITS-1:0];
  assign reserved_set = |data_q[47:17];
  assign offset = seq - scan_seq;
  assign count = tail_seq - scan_seq;
  assign in_window = offset < count;
  assign check_slot = seq[SLOT_BITS-1:0];

  // A decision reaches the flags one cycle after it leaves here, so the one
  // in flight is compared directly.
  assign already_decided = check_decided | (decide_valid & (decide_slot == seq[SLOT_BITS-1:0]));

  always_comb begin
    is_cfg = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (cfg_held_valid[index] & (cfg_held_slot[index] == seq[SLOT_BITS-1:0])) begin
        is_cfg = 1'b1;
      end
    end
  end

  assign accept = valid_q & !reserved_set & in_window & !already_decided & !is_cfg;

  // decision out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      decide_valid <= accept;
      protocol_error <= valid_q & !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      decide_slot <= seq[SLOT_BITS-1:0];
      decide_confirm <= data_q[16];
    end
  end

endmodule
