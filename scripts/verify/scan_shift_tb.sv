`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 82;
`else
  localparam int CHAINS = 16;
`endif
  localparam real PERIOD = 5.0;

  // walking one, 0101..., 0011... and the chain number, then zeros
  localparam int PATTERN_BITS = 96;
  localparam int WALK_POSITION = 8;

  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Shift mode holds the functional clocks low. The data inputs and resets are left floating, so a chain
  // that depends on any of them shows x at its output.
`ifdef TOP_LEVEL
  rhodora_adj u_dut (
    .core_clk    (1'b0),
    .ch0_rx_clk0 (1'b0),
    .ch0_rx_clk1 (1'b0),
    .ch0_rx_clk2 (1'b0),
    .ch0_rx_clk3 (1'b0),
    .ch0_tx_clk  (1'b0),
    .ch1_rx_clk0 (1'b0),
    .ch1_rx_clk1 (1'b0),
    .ch1_rx_clk2 (1'b0),
    .ch1_rx_clk3 (1'b0),
    .ch1_tx_clk  (1'b0),
    .ch2_rx_clk0 (1'b0),
    .ch2_rx_clk1 (1'b0),
    .ch2_rx_clk2 (1'b0),
    .ch2_rx_clk3 (1'b0),
    .ch2_tx_clk  (1'b0),
    .ch3_rx_clk0 (1'b0),
    .ch3_rx_clk1 (1'b0),
    .ch3_rx_clk2 (1'b0),
    .ch3_rx_clk3 (1'b0),
    .ch3_tx_clk  (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  adj_channel u_dut (
    .core_clk  (1'b0),
    .rx_clk0   (1'b0),
    .rx_clk1   (1'b0),
    .rx_clk2   (1'b0),
    .rx_clk3   (1'b0),
    .tx_clk    (1'b0),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverting [CHAINS];
  string clock_name [CHAINS];
  int longest;
  int cycles;
  logic observed [CHAINS][$];

  function automatic logic pattern_bit(int chain, int position);
    if (position < 16) begin
      return position == WALK_POSITION;
    end
    if (position < 48) begin
      return position % 2;
    end
    if (position < 80) begin
      return (position / 2) % 2;
    end
    if (position < 88) begin
      return (chain >> (87 - position)) & 1;
    end
    return 1'b0;
  endfunction

  // chain table
  task automatic read_chains();
    string table_file;
    int file;
    int chain;
    int flops;
    int inverts;
    string clock;
    int seen;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain table %s", table_file);
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d %s\n", chain, flops, inverts, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "chain table line not understood: chain %0d, %0d flops", chain, flops);
      end
      length[chain] = flops;
      inverting[chain] = inverts;
      clock_name[chain] = clock;
      longest = flops > longest ? flops : longest;
      seen++;
    end
    if (!$feof(file) || seen != CHAINS) begin
      $fatal(1, "chain table %s gives %0d chains, the netlist has %0d", table_file, seen, CHAINS);
    end
    $fclose(file);
  endtask

  initial begin
    scan_clk = 1'b0;
    #(PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Inputs change and outputs are sampled a quarter period after each falling edge. The stitcher puts the
  // falling-edge flops of a chain ahead of the rising-edge ones, so every flop delays a bit by exactly one
  // cycle.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    cycles = longest + PATTERN_BITS + 4;
    #(0.75 * PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD);
    end
    check_chains();
    $finish;
  end

  task automatic check_chains();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int unknown;
      int mismatches;
      int first_mismatch;
      string verdict;

      // every flop starts at x, so the first known bit out gives the chain's length
      first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(observed[chain][cycle])) begin
          first_known = cycle;
          break;
        end
      end

      unknown = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end
        if (observed[chain][cycle] !== (pattern_bit(chain, cycle - length[chain]) ^ inverting[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle - length[chain];
          end
        end
      end

      if (first_known == length[chain] && mismatches == 0) begin
        verdict = "pass";
      end else begin
        failed++;
        if (first_known < 0) begin
          verdict = "FAIL scan_out never known";
        end else if (first_known != length[chain]) begin
          verdict = $sformatf("FAIL first known bit after %0d shifts", first_known);
        end else if (unknown > 0) begin
          verdict = $sformatf("FAIL x at scan_out in %0d cycles after loading", unknown);
        end else if (mismatches == cycles - length[chain]) begin
          verdict = "FAIL inverted";
        end else begin
          verdict = $sformatf("FAIL %0d bits differ, the first at bit %0d", mismatches, first_mismatch);
        end
      end
      $display("chain %2d  %5d flops  %s  %s  %s", chain, length[chain], clock_name[chain],
        inverting[chain] ? "inverting" : "in phase", verdict);
    end
    $display("scan shift: %0d chains, %0d failed, %0d shift cycles", CHAINS, failed, cycles);
    if (failed > 0) begin
      $error("scan shift failed on %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
