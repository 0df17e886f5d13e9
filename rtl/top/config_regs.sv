module config_regs (
  input  logic clk,
  input  logic rst_n,

  // configuration words from lookup_ingress
  input  logic word_valid,
  input  logic word_write,
  input  logic [15:0] word_addr,
  input  logic [31:0] word_data,
  input  logic [adj_pkg::SLOT_BITS-1:0] word_slot,
  output logic word_ready,

  // word in progress
  output logic busy_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] busy_slot,

  // top register sources
  output logic [31:0] hash_seed,
  input  logic protocol_error,
  input  logic failed_result,
  input  logic [adj_pkg::SEQ_BITS-1:0] head_seq,

  // channel register access
  output logic [3:0] chan_cfg_valid,
  output logic chan_cfg_write,
  output logic [adj_pkg::CFG_ADDR_BITS-1:0] chan_cfg_addr,
  output logic [adj_pkg::CFG_DATA_BITS-1:0] chan_cfg_wdata,
  input  logic [3:0] chan_cfg_done,
  input  logic [3:0][adj_pkg::CFG_DATA_BITS-1:0] chan_cfg_rdata,

  // order-buffer entry of the word
  output logic entry_valid,
  output logic [adj_pkg::SLOT_BITS-1:0] entry_slot,
  output logic entry_read,
  output logic [31:0] entry_data,
  input  logic entry_grant
);

  localparam logic [31:0] BLOCK_ID = 32'h52414A01;

  typedef enum logic [2:0] {
    IDLE,
    TOP,
    CHANNEL,
    ENTRY,
    MARK,
    SETTLE
  } state_t;

  state_t state;

  logic write_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;
  logic [1:0] channel_q;
  logic is_channel;
  logic accept;
  logic done;

  logic [31:0] protocol_errors;
  logic [31:0] failed_results;
  logic [adj_pkg::SLOT_BITS-1:0] ahead;
  logic [adj_pkg::SLOT_BITS:0] in_flight;
  logic [31:0] top_read;
  logic clear_protocol_errors;
  logic clear_failed_results;

  assign word_ready = state == IDLE;
  assign accept = word_valid & word_ready;
  assign is_channel = word_addr[15:10] == 6'b000001;

  assign busy_valid = state != IDLE;
  assign busy_slot = entry_slot;

  assign done = chan_cfg_done[channel_q];

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      chan_cfg_valid <= '0;
    end else begin
      chan_cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (accept) begin
            if (is_channel) begin
              state <= CHANNEL;
              chan_cfg_valid <= 4'b0001 << word_addr[9:8];
            end else begin
              state <= TOP;
            end
          end
        end
        TOP: begin
          state <= ENTRY;
        end
        CHANNEL: begin
          if (done) begin
            state <= ENTRY;
          end
        end
        ENTRY: begin
          if (entry_grant) begin
            state <= MARK;
          end
        end
        // The order buffer marks the slot two cycles after the grant, and the
        // slot stays visible here until then.
        MARK: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_q <= word_write;
      addr_q <= word_addr;
      data_q <= word_data;
      channel_q <= word_addr[9:8];
      entry_slot <= word_slot;
    end
  end

  // channel access
  assign chan_cfg_write = write_q;
  assign chan_cfg_addr = addr_q[adj_pkg::CFG_ADDR_BITS-1:0];
  assign chan_cfg_wdata = data_q;

  // IN_FLIGHT counts the words up to and including the reading one. Words
  // taken behind it while it waits for its turn are not counted.
  assign ahead = entry_slot - head_seq[adj_pkg::SLOT_BITS-1:0];
  assign in_flight = (adj_pkg::SLOT_BITS + 1)'(ahead) + 1'b1;

  // top registers
  always_comb begin
    top_read = '0;
    if (addr_q[15:3] == '0) begin
      case (addr_q[2:0])
        3'd0: top_read = BLOCK_ID;
        3'd1: top_read = hash_seed;
        3'd2: top_read = protocol_errors;
        3'd3: top_read = failed_results;
        3'd4: top_read = 32'(in_flight);
        default: top_read = '0;
      endcase
    end
  end

  assign clear_protocol_errors = (state == TOP) & write_q & (addr_q == 16'h0002);
  assign clear_failed_results = (state == TOP) & write_q & (addr_q == 16'h0003);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_seed <= '0;
    end else if ((state == TOP) & write_q & (addr_q == 16'h0001)) begin
      hash_seed <= data_q;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= '0;
    end else if (clear_protocol_errors) begin
      protocol_errors <= 32'(protocol_error);
    end else if (protocol_error & (protocol_errors != '1)) begin
      protocol_errors <= protocol_errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_results <= '0;
    end else if (clear_failed_results) begin
      failed_results <= 32'(failed_result);
    end else if (failed_result & (failed_results != '1)) begin
      failed_results <= failed_results + 1'b1;
    end
  end

  // entry of the word
  assign entry_valid = state == ENTRY;
  assign entry_read = !write_q;

  always_ff @(posedge clk) begin
    if (state == TOP) begin
      entry_data <= write_q ? '0 : top_read;
    end else if ((state == CHANNEL) & done) begin
      entry_data <= write_q ? '0 : chan_cfg_rdata[channel_q];
    end
  end

endmodule
