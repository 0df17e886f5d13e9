{
  "top": "adj_channel",
  "files": [
    "rtl/common/adj_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/channel/adj_channel.sv",
    "rtl/channel/block_lock.sv",
    "rtl/channel/channel_regs.sv",
    "rtl/channel/crc32_parallel.sv",
    "rtl/channel/descrambler.sv",
    "rtl/channel/gearbox_32_to_66.sv",
    "rtl/channel/gearbox_66_to_32.sv",
    "rtl/channel/gray_to_binary.sv",
    "rtl/channel/node_pool.sv",
    "rtl/channel/pending_cam.sv",
    "rtl/channel/regs_counter.sv",
    "rtl/channel/regs_lane_control.sv",
    "rtl/channel/retry_timer.sv",
    "rtl/channel/rx_deskew.sv",
    "rtl/channel/rx_frame.sv",
    "rtl/channel/rx_lane.sv",
    "rtl/channel/scrambler.sv",
    "rtl/channel/secded_decode.sv",
    "rtl/channel/secded_syndrome.sv",
    "rtl/channel/tx_framer.sv",
    "rtl/channel/tx_lane_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.1375,
      "target_ns": 1.1375
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.1375,
      "target_ns": 1.1375
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.1375,
      "target_ns": 1.1375
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.1375,
      "target_ns": 1.1375
    },
    {
      "port": "tx_clk",
      "period_ns": 1.1375,
      "target_ns": 1.1375
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rhodora_adj_tb",
    "files": [
      "rtl/top/config_regs.sv",
      "rtl/top/confirm_port.sv",
      "rtl/top/lookup_ingress.sv",
      "rtl/top/order_buffer.sv",
      "rtl/top/result_output.sv",
      "rtl/top/rhodora_adj.sv",
      "rtl/top/slot_finder.sv",
      "rtl/top/staging_ctrl.sv",
      "rtl/top/waiter_walk.sv",
      "tb/ref_model.sv",
      "tb/far_end.sv",
      "tb/rhodora_adj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 120,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge +seed=1",
      "+test=config +seed=1",
      "+test=errors +seed=1",
      "+test=deskew +seed=1",
      "+test=core_reset +seed=1",
      "+test=link_resets +seed=1",
      "+test=entries +seed=1",
      "+test=transmit_reset_traffic +seed=1",
      "+test=timeout_edge +seed=1",
      "+test=busy_resets +seed=1",
      "+test=ordered_far_end +far_in_order +seed=1"
    ],
    "instance": "dut.u_channel0"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adj_channel.tcl",
    "sdc": [
      "constraints/adj_channel_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}