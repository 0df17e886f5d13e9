# outline from the synthesized area, every flop counted as its scan twin; macros and partitions are added by query
set cell_area 14620.0
set utilization 0.62
set aspect 2.2
set core_margin 1.08

# partitions on the south edge, srams of each channel above its partition, order buffer at the north middle
set partition_master adj_channel
set partition_inset 4.0
set partition_channel 12.0
set staging_master fakeram_256x128
set waiter_master fakeram7_256x32
set order_master fakeram_256x64
set macro_halo 2.0
set macro_row_gap 12.0
set macro_pin_gap 20.0
set order_center_gap 30.0

# routing, M8 and M9 carry power alone
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# north ports at the middle of the edge; lane ports are placed below their partition pins
set pin_pitch {top 8 left 20 right 20}
set pin_edges {
  top {
    lookup_valid lookup_cfg lookup_data* lookup_ready
    core_clk core_rst_n
    result_valid result_data* result_seq* result_ready
    confirm_valid confirm_data*
  }
  left {scan_clk scan_en test_mode scan_in*}
  right {scan_out*}
}

# power grid: rails and M5/M6 as in the partitions, M7 onto the partition pins, M8/M9 mesh with pins on M9
set grid_pin_layer M9
set grid_straps {
  M5 0.12 5.4 0.3
  M6 0.288 5.4 0.513
  M7 0.544 10.8 2.0
  M8 1.6 21.6 5.0
  M9 1.6 21.6 5.0
}
set grid_cut_pitch {M6-M7 0.078 M8-M9 0.114}

# scan chains: the top's own on core_clk, then 16 of each partition passed through
set clock_ports {core_clk}
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
}
set scan_pass_through {16 16}
set scan_exclude {*u_sync_* *u_rst_sync_*}
set max_chain_length 2000

# placement
set place_density 0.70
set utilization_bounds {0.55 0.75}
