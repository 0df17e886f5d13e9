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

  // decided flag of the slot under check, by one-hot offset for every group
  output logic [(1 << (adj_pkg::SLOT_BITS / 2))-1:0] check_offset,
  input  logic [(1 << (adj_pkg::SLOT_BITS - adj_pkg::SLOT_BITS / 2))-1:0] check_decided,

  // configuration words whose entry is not yet written
  input  logic [2:0] cfg_held_valid,
  input  logic [2:0][adj_pkg::SLOT_BITS-1:0] cfg_held_slot,

  // decision to the order buffer
  output logic decide_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] decide_slot,
  output logic decide_confirm,

  output logic protocol_error
);

  localparam int SLOT_BITS = adj_pkg::SLOT_BITS;
  localparam int SEQ_BITS = adj_pkg::SEQ_BITS;
  localparam int OFFSET_BITS = SLOT_BITS / 2;
  localparam int GROUP_SLOTS = 1 << OFFSET_BITS;
  localparam int GROUPS = 1 << (SLOT_BITS - OFFSET_BITS);

  logic valid_q;
  logic [47:0] data_q;
  logic [GROUPS-1:0] check_group;

  logic [SEQ_BITS-1:0] seq;
  logic reserved_set;
  logic decided_in_flight;
  logic is_cfg;

  logic judged_valid;
  logic judged_bad;
  logic [GROUPS-1:0] judged_groups;
  logic [GROUPS-1:0] judged_group;
  logic judged_in_flight;
  logic [SEQ_BITS-1:0] judged_offset;
  logic [SEQ_BITS-1:0] judged_count;
  logic [SLOT_BITS-1:0] judged_slot;
  logic judged_confirm;
  logic accept;

  // input register, with the slot decoded for the flag lookup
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
      check_group <= GROUPS'(1) << confirm_data[SLOT_BITS-1:OFFSET_BITS];
      check_offset <= GROUP_SLOTS'(1) << confirm_data[OFFSET_BITS-1:0];
    end
  end

  // checks
  assign seq = data_q[SEQ_BITS-1:0];
  assign reserved_set = |data_q[47:17];

  // A decision reaches the flags one cycle after it leaves here, so the one
  // in flight is compared directly.
  assign decided_in_flight = decide_valid & (decide_slot == seq[SLOT_BITS-1:0]);

  always_comb begin
    is_cfg = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (cfg_held_valid[index] & (cfg_held_slot[index] == seq[SLOT_BITS-1:0])) begin
        is_cfg = 1'b1;
      end
    end
  end

  // The checks are judged a cycle later. A decision taken in between may be
  // for the same slot, so it is compared once more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judged_valid <= 1'b0;
    end else begin
      judged_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    judged_bad <= reserved_set | is_cfg;
    judged_groups <= check_decided;
    judged_group <= check_group;
    judged_in_flight <= decided_in_flight;
    judged_offset <= seq - scan_seq;
    judged_count <= tail_seq - scan_seq;
    judged_slot <= seq[SLOT_BITS-1:0];
    judged_confirm <= data_q[16];
  end

  assign accept = judged_valid & !judged_bad & (judged_offset < judged_count)
                & !(|(judged_groups & judged_group)) & !judged_in_flight
                & !(decide_valid & (decide_slot == judged_slot));

  // decision out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      decide_valid <= accept;
      protocol_error <= judged_valid & !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      decide_slot <= judged_slot;
      decide_confirm <= judged_confirm;
    end
  end

endmodule
