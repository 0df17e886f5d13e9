module regs_lane_control (
  // core side
  input  logic core_clk,
  input  logic rst_n,
  input  logic lane_in_reset,
  input  logic access_valid,
  input  logic access_write,
  input  logic [1:0] access_wdata,
  output logic access_done,
  output logic [1:0] access_rdata,

  // lane side
  input  logic lane_clk,
  input  logic lane_rst_n,
  output logic [1:0] lane_control
);

  // A lane reset much shorter than the handshake round trip can leave an
  // acknowledge in flight after the core has seen the reset end. The core
  // therefore treats the lane as in reset for SETTLE_CYCLES more cycles.
  localparam int SETTLE_CYCLES = 15;

  logic [3:0] settle_count_q;
  logic held_off;

  logic [1:0] copy_q;
  logic reload_q;
  logic request_q;
  logic [1:0] held_data_q;
  logic acknowledge_core;
  logic handshake_idle;

  logic pending_q;
  logic pending_write_q;
  logic [1:0] pending_wdata_q;
  logic waiting_q;

  logic request_lane;
  logic acknowledge_q;

  // reset hold-off
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      settle_count_q <= 4'(SETTLE_CYCLES);
    else if (lane_in_reset)
      settle_count_q <= 4'(SETTLE_CYCLES);
    else if (settle_count_q != '0)
      settle_count_q <= settle_count_q - 4'd1;
  end

  assign held_off = lane_in_reset || settle_count_q != '0;

  // acknowledge from the lane
  sync_cell #(
    .WIDTH (1)
  ) u_sync_acknowledge (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_core)
  );

  assign handshake_idle = request_q == acknowledge_core;

  // access and handshake, core side
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      copy_q <= '0;
      reload_q <= 1'b1;
      request_q <= 1'b0;
      held_data_q <= '0;
      pending_q <= 1'b0;
      pending_write_q <= 1'b0;
      pending_wdata_q <= '0;
      waiting_q <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;

      if (access_valid) begin
        pending_q <= 1'b1;
        pending_write_q <= access_write;
        pending_wdata_q <= access_wdata;
      end

      if (held_off) begin
        request_q <= 1'b0;
        reload_q <= 1'b1;
        waiting_q <= 1'b0;
        if (pending_q) begin
          pending_q <= 1'b0;
          access_done <= 1'b1;
          access_rdata <= copy_q;
          if (pending_write_q)
            copy_q <= pending_wdata_q;
        end
      end else if (pending_q && !pending_write_q && !waiting_q) begin
        // A read is answered from the copy, which holds the value last written and which the lane
        // register takes after every write and every reset. The core never samples the lane register,
        // which a lane reset clears at a lane clock edge unrelated to the core clock.
        pending_q <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= copy_q;
      end else if (handshake_idle) begin
        if (waiting_q) begin
          // a write completes once the lane's acknowledge is back
          waiting_q <= 1'b0;
          pending_q <= 1'b0;
          access_done <= 1'b1;
          access_rdata <= copy_q;
        end else if (reload_q) begin
          reload_q <= 1'b0;
          held_data_q <= copy_q;
          request_q <= ~request_q;
        end else if (pending_q) begin
          // a write: the copy takes it at once, and the lane by the handshake
          waiting_q <= 1'b1;
          request_q <= ~request_q;
          copy_q <= pending_wdata_q;
          held_data_q <= pending_wdata_q;
        end
      end
    end
  end

  // request into the lane
  sync_cell #(
    .WIDTH (1)
  ) u_sync_request (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (request_q),
    .q     (request_lane)
  );

  // lane register, loaded from the held data
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      acknowledge_q <= 1'b0;
      lane_control <= '0;
    end else if (request_lane != acknowledge_q) begin
      acknowledge_q <= request_lane;
      lane_control <= held_data_q;
    end
  end

  // one access at a time
  assert property (@(posedge core_clk) disable iff (!rst_n) access_valid |-> !pending_q);

endmodule
