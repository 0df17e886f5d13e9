# Outline fixed at RTL freeze from the routed partition's 18,786 um2 of cells and taps at 68%
# (specification, Floorplan). The cell area is the synthesized estimate that the floorplan reports against.
set outline {168.4 168.4}
set cell_area 18335.0
set core_margin 1.08

# routing
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# pins by edge, west to east or south to north, in data-flow order, a pitch of tracks apart;
# the chain ends sit south, where the top's own scan ports stand right below them
set pin_pitch {top 5 bottom 5}
set pin_edges {
  top {
    cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_done cfg_rdata*
    free_valid free_node* free_place
    join_hit join_valid join_node* join_first* join_length* join_next* join_next_valid
    core_clk core_rst_n
    req_valid req_key* req_slot* req_ready
    fill_valid fill_failed fill_first* fill_length* fill_head* fill_head_valid fill_data*
    scan_clk scan_en test_mode
  }
  bottom {
    scan_in* scan_out*
    rx_clk0 rx_rst_n0 rx_data0*
    rx_clk1 rx_rst_n1 rx_data1*
    rx_clk2 rx_rst_n2 rx_data2*
    rx_clk3 rx_rst_n3 rx_data3*
    tx_clk tx_rst_n tx_data0* tx_data1* tx_data2* tx_data3*
  }
}

# power grid, ending in M6 straps that are the supply pins
set grid_pin_layer M6
set grid_straps {
  M5 0.12 5.4 0.3
  M6 0.288 5.4 0.513
}

# scan chains by functional clock
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10}
  rx_clk0 11
  rx_clk1 12
  rx_clk2 13
  rx_clk3 14
  tx_clk 15
}
set scan_exclude {*u_sync_* *u_rst_sync_*}
set max_chain_length 2000

# Placement packs cells to this density wherever it can, against some 63% on average after synthesis. At
# 0.75 the middle of the pending table, where the key compare fans out, left a few gcells one track over
# capacity in global routing, and at 0.67 one gcell stayed over in every build of run R8, each beside a
# column of the grid's stacked vias from M5 down to the rails.
set place_density 0.64

# The pending table's valid and marked bits feed the free-entry pick and the compare of every entry, and
# packed in one column they left a gcell there one track over capacity in three builds of run R8. Each
# keeps two sites free on either side.
set placement_padding {u_pending_cam.entry_valid* 2 u_pending_cam.entry_marked* 2}

# The top's wire from its core_rst_n port to this pin is some 420 um long and takes about 300 ps of the
# 500 ps bound on the reset, so placement and repair hold the partition's own part to 150 ps.
set input_budgets {core_rst_n 150}

# units whose own worst path the timing report shows
set timing_focus {
  "pending-fetch CAM" u_pending_cam.*
}
set utilization_bounds {0.60 0.80}
set macro_halo 2.0
set grid_cut_pitch {}

# clock tree, with a skew limit under the 60 ps of the specification to leave room for routing
set clock_max_skew 40
set clock_max_slew 60

# Setup is repaired to 15 ps, so that the final report keeps at least 10 ps, because it and sign-off
# differ by a few ps.
set setup_margin 15

# Hold is repaired to 15 ps at both corners, because hold inside a partition reads some 5 ps
# worse in flat timing than alone.
set hold_margin 15

# The general shift-mode hold repair stays off. Its misses are on paths between clock domains, which
# scan_clk times as one clock. Estimated from placement they read -266 ps at 370 endpoints before the
# scan_clk branches were balanced, where sign-off saw -73 ps at 21, and a repair of every path on the
# estimate took 9,311 buffers and 892 ps of functional setup (run R5).
set shift_hold_repair 0

# Paths that cross between clock domains in functional mode are asynchronous there, and in shift mode
# they meet hold at SS but miss it at FF by up to 33 ps, since the core tree is slower at FF than the
# balanced branches of scan_clk (run R8). They take delay stages ahead of their first cell until they
# have this margin at SS and FF, estimated from placement (flow/crossing_hold.tcl).
set crossing_hold_margin 15

# Global routing keeps 12% of each layer's tracks for the detailed router. With a quarter or a fifth kept,
# one to three gcells in the middle of the pending table stayed one track over capacity, at 35% average use,
# and with 15% one gcell did so in one of three builds (run R8), while the detailed router had left no
# violation in any build at 15%.
set layer_adjustment 0.12
