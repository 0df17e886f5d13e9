`timescale 1ps / 1ps

module reset_tb;

`ifdef TOP_LEVEL
  localparam int CHANNELS = 4;
  localparam int CHAINS = 82;
`else
  localparam int CHANNELS = 1;
  localparam int CHAINS = 16;
`endif

  // cycles of core_clk
  localparam int RESET_CYCLES = 32;
  localparam int DRAIN_WAIT = 1100;
  localparam int PHASE_CYCLES = 160;

  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHANNELS-1:0][3:0] rx_clk;
  logic [CHANNELS-1:0][3:0] rx_rst_n;
  logic [CHANNELS-1:0][3:0][31:0] rx_data;
  logic [CHANNELS-1:0] tx_clk;
  logic [CHANNELS-1:0] tx_rst_n;
  logic [CHANNELS-1:0][3:0][31:0] tx_data;

`ifdef TOP_LEVEL
  logic lookup_valid;
  logic lookup_cfg;
  logic [63:0] lookup_data;
  logic lookup_ready;
  logic confirm_valid;
  logic [47:0] confirm_data;
  logic result_valid;
  logic [127:0] result_data;
  logic [15:0] result_seq;
  logic result_ready;

  rhodora_adj u_dut (
`include "tb/rhodora_adj_ports.svh"
  );

  // idle requesters: data inputs are x while their valid is 0
  initial begin
    lookup_valid = 1'b0;
    lookup_cfg = 1'bx;
    lookup_data = 'x;
    confirm_valid = 1'b0;
    confirm_data = 'x;
    result_ready = 1'b1;
  end

  task automatic check_outputs();
    check_control("lookup_ready", lookup_ready);
    check_control("result_valid", result_valid);
    check_data("result_data", $isunknown(result_data), result_valid);
    check_data("result_seq", $isunknown(result_seq), result_valid);
    check_links();
  endtask
`else
  logic req_valid;
  logic [63:0] req_key;
  logic [9:0] req_slot;
  logic req_ready;
  logic join_hit;
  logic join_valid;
  logic [7:0] join_node;
  logic [9:0] join_first;
  logic [9:0] join_length;
  logic [7:0] join_next;
  logic join_next_valid;
  logic fill_valid;
  logic fill_failed;
  logic [9:0] fill_first;
  logic [9:0] fill_length;
  logic [7:0] fill_head;
  logic fill_head_valid;
  logic [127:0] fill_data;
  logic free_valid;
  logic [7:0] free_node;
  logic free_place;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic [31:0] cfg_rdata;

  // the partition's own port names, so its lane blocks stay apart from the top's wiring
  adj_channel u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx_clk0         (rx_clk[0][0]),
    .rx_rst_n0       (rx_rst_n[0][0]),
    .rx_data0        (rx_data[0][0]),
    .rx_clk1         (rx_clk[0][1]),
    .rx_rst_n1       (rx_rst_n[0][1]),
    .rx_data1        (rx_data[0][1]),
    .rx_clk2         (rx_clk[0][2]),
    .rx_rst_n2       (rx_rst_n[0][2]),
    .rx_data2        (rx_data[0][2]),
    .rx_clk3         (rx_clk[0][3]),
    .rx_rst_n3       (rx_rst_n[0][3]),
    .rx_data3        (rx_data[0][3]),
    .tx_clk          (tx_clk[0]),
    .tx_rst_n        (tx_rst_n[0]),
    .tx_data0        (tx_data[0][0]),
    .tx_data1        (tx_data[0][1]),
    .tx_data2        (tx_data[0][2]),
    .tx_data3        (tx_data[0][3]),
    .req_valid       (req_valid),
    .req_key         (req_key),
    .req_slot        (req_slot),
    .req_ready       (req_ready),
    .join_hit        (join_hit),
    .join_valid      (join_valid),
    .join_node       (join_node),
    .join_first      (join_first),
    .join_length     (join_length),
    .join_next       (join_next),
    .join_next_valid (join_next_valid),
    .fill_valid      (fill_valid),
    .fill_failed     (fill_failed),
    .fill_first      (fill_first),
    .fill_length     (fill_length),
    .fill_head       (fill_head),
    .fill_head_valid (fill_head_valid),
    .fill_data       (fill_data),
    .free_valid      (free_valid),
    .free_node       (free_node),
    .free_place      (free_place),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_rdata       (cfg_rdata)
  );

  // idle top: data inputs are x while their valid is 0
  initial begin
    req_valid = 1'b0;
    req_key = 'x;
    req_slot = 'x;
    free_valid = 1'b0;
    free_node = 'x;
    free_place = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  end

  task automatic check_outputs();
    check_control("req_ready", req_ready);
    check_control("join_hit", join_hit);
    check_control("join_valid", join_valid);
    check_control("fill_valid", fill_valid);
    check_control("cfg_done", cfg_done);
    check_data("join_node", $isunknown(join_node), join_valid);
    check_data("join_first", $isunknown(join_first), join_valid);
    check_data("join_length", $isunknown(join_length), join_valid);
    check_data("join_next_valid", $isunknown(join_next_valid), join_valid);
    check_data("join_next", $isunknown(join_next), join_valid && join_next_valid);
    check_data("fill_failed", $isunknown(fill_failed), fill_valid);
    check_data("fill_first", $isunknown(fill_first), fill_valid);
    check_data("fill_length", $isunknown(fill_length), fill_valid);
    check_data("fill_head_valid", $isunknown(fill_head_valid), fill_valid);
    check_data("fill_head", $isunknown(fill_head), fill_valid && fill_head_valid);
    check_data("fill_data", $isunknown(fill_data), fill_valid && !fill_failed);
    check_data("cfg_rdata", $isunknown(cfg_rdata), cfg_done);
    check_links();
  endtask
`endif

  // clocks in ps: core 709, lanes and transmit about 1138, each at its own phase
  initial begin
    core_clk = 1'b0;
    forever begin
      #354 core_clk = 1'b1;
      #355 core_clk = 1'b0;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      initial begin
        rx_clk[channel][lane] = 1'b0;
        #(97 * (4 * channel + lane) + 13);
        forever begin
          #569 rx_clk[channel][lane] = 1'b1;
          #(568 + lane) rx_clk[channel][lane] = 1'b0;
        end
      end
    end
    initial begin
      tx_clk[channel] = 1'b0;
      #(211 * channel + 41);
      forever begin
        #569 tx_clk[channel] = 1'b1;
        #569 tx_clk[channel] = 1'b0;
      end
    end
  end

  // functional mode, lanes receiving zero words
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_data = '0;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
  end

  string phase;
  bit checking;
  int start_unknown;
  int faults;
  int phase_faults;
  int resets;
  int fault_count [string];
  time fault_first [string];
  string fault_order [$];
  int held [string];

  // ahead of the core reset an unknown output only shows that the start is x
  function automatic void note_fault(string text);
    if (!checking) begin
      start_unknown++;
      return;
    end
    faults++;
    phase_faults++;
    text = {text, " ", phase};
    if (!fault_count.exists(text)) begin
      fault_order.push_back(text);
      fault_first[text] = $time;
      fault_count[text] = 0;
    end
    fault_count[text]++;
  endfunction

  function automatic void check_control(string name, logic value);
    if ($isunknown(value)) begin
      note_fault($sformatf("%s is x or z", name));
    end
  endfunction

  // a data output may be x only while its valid is 0
  function automatic void check_data(string name, bit unknown, logic valid);
    if ($isunknown(valid)) begin
      note_fault($sformatf("the valid of %s is x or z", name));
    end else if (unknown && valid) begin
      note_fault($sformatf("%s is x or z while valid", name));
    end else if (unknown && checking) begin
      held[name]++;
    end
  endfunction

  // the transmit lanes send idles and markers from a reset on
  function automatic void check_links();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(tx_data[channel][lane])) begin
          note_fault($sformatf("transmit word %0d of channel %0d is x or z", lane, channel));
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic report_phase();
    string names;
    names = "";
    foreach (held[name]) begin
      names = {names, " ", name};
    end
    $display("%s: %s; data x while invalid:%s", phase,
      phase_faults == 0 ? "pass" : $sformatf("FAIL %0d faults", phase_faults), names == "" ? " none" : names);
    held.delete();
    phase_faults = 0;
  endtask

  // lane 4 stands for the transmit reset
  task automatic pulse_reset(int channel, int lane, logic level);
    if (lane < 4) begin
      #57 rx_rst_n[channel][lane] = level;
    end else begin
      #57 tx_rst_n[channel] = level;
    end
  endtask

  task automatic reset_alone(int channel, int lane);
    phase = lane < 4 ? $sformatf("after the reset of lane %0d of channel %0d", lane, channel)
      : $sformatf("after the transmit reset of channel %0d", channel);
    pulse_reset(channel, lane, 1'b0);
    core_cycles(RESET_CYCLES);
    pulse_reset(channel, lane, 1'b1);
    core_cycles(PHASE_CYCLES);
    report_phase();
  endtask

  initial begin
    faults = 0;
    phase_faults = 0;
    start_unknown = 0;
    checking = 1'b0;

    // x start, then the core reset
    core_cycles(8);
    check_outputs();
    $display("x start: %0d output checks see x or z before the core reset", start_unknown);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    #100 core_rst_n = 1'b1;
    phase = "after the core reset";
    checking = 1'b1;
    core_cycles(DRAIN_WAIT);
    report_phase();
    resets = 1;

    // A netlist full of x runs many times slower, so the run ends at the first reset that fails.
    for (int index = 0; index < 5 * CHANNELS && faults == 0; index++) begin
      if (index < 4 * CHANNELS) begin
        reset_alone(index / 4, index % 4);
      end else begin
        reset_alone(index - 4 * CHANNELS, 4);
      end
      resets++;
    end

    foreach (fault_order[index]) begin
      if (index < 40) begin
        $display("  %s: %0d checks from %0t ps", fault_order[index], fault_count[fault_order[index]],
          fault_first[fault_order[index]]);
      end
    end
    $display("reset check: %0d of %0d resets, %0d faults", resets, 1 + 5 * CHANNELS, faults);
    if (start_unknown == 0) begin
      $error("no output was unknown before the core reset, so the start was not x");
    end
    if (faults > 0) begin
      $error("an output is x or z after reset");
    end
    $finish;
  end

endmodule
