rtl/common/adj_pkg.sv
rtl/channel/adj_channel.sv
rtl/channel/block_lock.sv
rtl/channel/channel_regs.sv
rtl/channel/crc32_parallel.sv
rtl/channel/descrambler.sv
rtl/channel/gearbox_32_to_66.sv
rtl/channel/gearbox_66_to_32.sv
rtl/channel/gray_to_binary.sv
rtl/channel/node_pool.sv
rtl/channel/pending_cam.sv
rtl/channel/regs_counter.sv
rtl/channel/regs_lane_control.sv
rtl/channel/retry_timer.sv
rtl/channel/rx_deskew.sv
rtl/channel/rx_frame.sv
rtl/channel/rx_lane.sv
rtl/channel/scrambler.sv
rtl/channel/secded_decode.sv
rtl/channel/secded_syndrome.sv
rtl/channel/tx_framer.sv
rtl/channel/tx_lane_fifo.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/reset_sync.sv
rtl/common/sync_cell.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/ref_model.sv
tb/far_end.sv
tb/adj_channel_tb.sv
