module retry_timer #(
  parameter int PENDING_ENTRIES = adj_pkg::PENDING_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // link state and registers
  input  logic link_hold,
  input  logic [15:0] cfg_timeout,
  input  logic [3:0] cfg_max_reissues,
  input  logic [23:0] cfg_realign_limit,

  // entry events from the CAM
  input  logic [PENDING_ENTRIES-1:0] entry_valid,
  input  logic [PENDING_ENTRIES-1:0] entry_start,
  input  logic [PENDING_ENTRIES-1:0] entry_issue,
  input  logic resp_retry,
  input  logic resp_valid,
  input  logic [adj_pkg::ENTRY_BITS-1:0] resp_entry,
  input  logic pick_valid,
  input  logic [adj_pkg::ENTRY_BITS-1:0] pick_entry,

  // decisions to the CAM
  output logic [PENDING_ENTRIES-1:0] exhausted,
  output logic [PENDING_ENTRIES-1:0] entry_retry,
  output logic timeout_valid,
  output logic timeout_fail,
  output logic [adj_pkg::ENTRY_BITS-1:0] timeout_index,
  output logic [PENDING_ENTRIES-1:0] timeout_entry,
  output logic [PENDING_ENTRIES-1:0] timeout_select
);

  localparam int ENTRY_BITS = adj_pkg::ENTRY_BITS;
  localparam int STAMP_BITS = 7;
  localparam int UNIT_BITS = 11;
  localparam int THRESHOLD_BITS = 6;

  function automatic logic [PENDING_ENTRIES-1:0] decode(input logic [ENTRY_BITS-1:0] index);
    logic [PENDING_ENTRIES-1:0] onehot;
    for (int i = 0; i < PENDING_ENTRIES; i++)
      onehot[i] = index == ENTRY_BITS'(i);
    return onehot;
  endfunction

  // link hold limit
  logic [23:0] hold_cycles;
  logic frozen;

  assign frozen = link_hold & (hold_cycles < cfg_realign_limit);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_hold)
      hold_cycles <= '0;
    else if (frozen)
      hold_cycles <= hold_cycles + 24'd1;
  end

  // time unit from the timeout
  // the unit is 2^shift cycles with shift = max(2, msb - 4), so a timeout spans 16 to 31 units
  // and a 7-bit stamp cannot wrap before the scan has visited the entry. The register value is
  // static, so it is taken through two plain stages.
  logic [15:0] timeout;
  logic [3:0] top_bit;
  logic [3:0] shift;
  logic [15:0] below_unit;
  logic [UNIT_BITS-1:0] unit_mask;
  logic [THRESHOLD_BITS-1:0] threshold;

  always_comb begin
    top_bit = '0;
    for (int i = 0; i < 16; i++)
      if (timeout[i])
        top_bit = 4'(i);
  end

  assign below_unit = (16'd1 << shift) - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout <= '0;
      shift <= 4'd2;
      unit_mask <= '0;
      threshold <= '0;
    end else begin
      timeout <= cfg_timeout;
      shift <= (top_bit >= 4'd6) ? top_bit - 4'd4 : 4'd2;
      unit_mask <= UNIT_BITS'(below_unit);
      threshold <= THRESHOLD_BITS'(timeout >> shift) + THRESHOLD_BITS'((timeout & below_unit) != '0) + THRESHOLD_BITS'(1);
    end
  end

  // time base, stopped while frozen
  logic [UNIT_BITS-1:0] prescale;
  logic [STAMP_BITS-1:0] now;
  logic tick;

  assign tick = ~frozen & ((prescale & unit_mask) == unit_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      now <= '0;
    end else begin
      if (!frozen)
        prescale <= prescale + UNIT_BITS'(1);
      if (tick)
        now <= now + STAMP_BITS'(1);
    end
  end

  // reissue after an uncorrectable word
  // the response check ends late in the cycle, so its restart of the stamp and count, and the
  // mark for the picker, are applied one cycle later from a registered entry number.
  logic retry_pending;
  logic [ENTRY_BITS-1:0] retry_entry;
  logic [PENDING_ENTRIES-1:0] retry_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      retry_pending <= 1'b0;
    else
      retry_pending <= resp_retry;
  end

  always_ff @(posedge clk) begin
    if (resp_retry)
      retry_entry <= resp_entry;
  end

  // the picker already holds an entry that it will reissue, so such a retry only counts
  assign retry_select = retry_pending ? decode(retry_entry) : '0;
  assign entry_retry = (pick_valid && pick_entry == retry_entry) ? '0 : retry_select;

  // per-entry stamps and reissue counts
  logic [STAMP_BITS-1:0] stamp [PENDING_ENTRIES];
  logic [3:0] reissues [PENDING_ENTRIES];
  logic [PENDING_ENTRIES-1:0] timer_retry;

  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_entry
    logic stamp_clock;
    logic [STAMP_BITS-1:0] stamp_store;

    clock_gate u_cg_stamp (
      .clk(clk),
      .enable(entry_start[e] | entry_issue[e] | retry_select[e] | timer_retry[e]),
      .scan_en(scan_en),
      .gclk(stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      stamp_store <= now;
    end

    assign stamp[e] = stamp_store;

    always_ff @(posedge clk) begin
      if (!rst_n)
        reissues[e] <= '0;
      else if (entry_start[e])
        reissues[e] <= '0;
      else if (retry_select[e] | timer_retry[e])
        reissues[e] <= reissues[e] + 4'd1;
    end

    assign exhausted[e] = reissues[e] >= cfg_max_reissues;
  end

  // scan, one entry a cycle
  // read, judge and act are three stages. Each stage drops its entry when a response, a
  // pending retry or the issue picker touches that entry in the same cycle, because those
  // restart its stamp and the stage would act on a stale age.
  function automatic logic touched(input logic [ENTRY_BITS-1:0] index);
    return (resp_valid & (resp_entry == index)) | (pick_valid & (pick_entry == index)) | (retry_pending & (retry_entry == index));
  endfunction

  logic [ENTRY_BITS-1:0] scan;
  logic [PENDING_ENTRIES-1:0] scan_select;
  logic scan_valid;
  logic [STAMP_BITS-1:0] scan_stamp;
  logic [3:0] scan_reissues;

  assign scan_select = decode(scan);

  always_comb begin
    scan_valid = 1'b0;
    scan_stamp = '0;
    scan_reissues = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      scan_valid = scan_valid | (scan_select[e] & entry_valid[e]);
      scan_stamp = scan_stamp | ({STAMP_BITS{scan_select[e]}} & stamp[e]);
      scan_reissues = scan_reissues | ({4{scan_select[e]}} & reissues[e]);
    end
  end

  logic read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [STAMP_BITS-1:0] read_stamp;
  logic [3:0] read_reissues;
  logic read_due;
  logic due_valid;
  logic [ENTRY_BITS-1:0] due_entry;
  logic due_fail;
  logic scan_touched;
  logic read_touched;
  logic due_touched;
  logic act;
  logic advance;

  always_comb begin
    scan_touched = touched(scan);
    read_touched = touched(read_entry);
    due_touched = touched(due_entry);
  end

  assign read_due = read_valid & (now - read_stamp >= STAMP_BITS'(threshold)) & ~read_touched & ~frozen;

  // a failure makes a fill, so it waits for a cycle without a response
  assign act = due_valid & ~due_touched & ~frozen & ~(due_fail & resp_valid);
  assign advance = ~due_valid | act | due_touched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      due_valid <= 1'b0;
      due_fail <= 1'b0;
      scan <= '0;
    end else if (advance) begin
      read_valid <= scan_valid & ~scan_touched & ~frozen;
      due_valid <= read_due;
      due_fail <= read_reissues >= cfg_max_reissues;
      scan <= (scan == ENTRY_BITS'(PENDING_ENTRIES - 1)) ? '0 : scan + ENTRY_BITS'(1);
    end else begin
      read_valid <= read_valid & ~read_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_entry <= scan;
      read_stamp <= scan_stamp;
      read_reissues <= scan_reissues;
      due_entry <= read_entry;
    end
  end

  assign timeout_valid = act;
  assign timeout_fail = due_fail;
  assign timeout_index = due_entry;
  assign timeout_entry = decode(due_entry);
  assign timeout_select = act ? timeout_entry : '0;
  assign timer_retry = due_fail ? '0 : timeout_select;

  assert property (@(posedge clk) disable iff (!rst_n) int'(scan) < PENDING_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) act |-> (timeout_select & ~entry_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (entry_start & entry_valid) == '0);

endmodule
