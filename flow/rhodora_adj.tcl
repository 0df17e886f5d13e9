# outline fixed at RTL freeze: the partition row sets the width, the placed area at 62% the height
set outline {719.3 336.0}
set cell_area 14620.0
set core_margin 1.08

# partitions on the south edge, srams of each channel above its partition, order buffer at the north middle
set partition_master adj_channel
set partition_inset 4.32
# Each lane port gets its buffer in the band below its partition, and a band of 4 um left the router
# 6 tracks short along the south edge, so the partitions stand 12 um above it.
set partition_south_inset 12.0
set partition_channel 11.66
set partition_escape 6.0
set staging_master fakeram_256x128
set waiter_master fakeram7_256x32
set order_master fakeram_256x64
set macro_halo 2.0
set macro_row_gap 12.0
set macro_pin_gap 20.0
set macro_pin_escape 4.0
set order_center_gap 30.0

# routing, M8 and M9 carry power alone
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# North ports at the middle of the edge, scan_clk beside core_clk, so that both clocks enter where
# the tree starts; lane ports are placed below their partition pins.
set pin_pitch {top 8 left 20 right 20}
set pin_edges {
  top {
    lookup_valid lookup_cfg lookup_data* lookup_ready
    core_clk scan_clk core_rst_n
    result_valid result_data* result_seq* result_ready
    confirm_valid confirm_data*
  }
  left {scan_en test_mode scan_in*}
  right {scan_out*}
}

# Power grid: rails and M5/M6 as in the partitions, M7 onto the partition pins, M8/M9 mesh with pins
# on M9. M8 and M9 carry power alone, so they take 1.7 um straps at half the pitch of run R6, where
# 1.6 um straps every 10.8 um left 1.84% of static drop over the partitions, which draw some 2.5 times
# the current per area of the top's own cells. Straps over 1 um wide need 1 um between them, which
# 2 um straps at this pitch broke (run R7).
set grid_pin_layer M9
set grid_straps {
  M5 0.12 5.4 0.3
  M6 0.288 5.4 0.513
  M7 0.544 10.8 2.0
  M8 1.7 5.4 4.95
  M9 1.7 5.4 4.95
}
set grid_cut_pitch {M6-M7 0.078 M8-M9 0.114}

# scan chains: 18 of the top's own on core_clk, then 16 of each partition passed through
set clock_ports {core_clk}
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17}
}
set scan_pass_through {18 16}
set scan_exclude {*u_sync_* *u_rst_sync_*}
set max_chain_length 2000

# Placement density a little above the top's average use, so that the logic between the partitions'
# core-side pins and the SRAM row spreads out. At 0.70 the rows there left two gcells one track over.
set place_density 0.65
set placement_padding {}
set utilization_bounds {0.55 0.75}

# The core reset reaches the partitions' reset synchronizers within 500 ps, of which a partition holds its
# own part to 150 ps. Without a bound of its own the top's part took 437 ps to the far partition through
# eleven small buffers (flat timing of run R6), so placement and repair hold it to 330 ps.
set partition_pin_budgets {core_rst_n 330}

# clock tree
set clock_max_skew 50
set clock_max_slew 60
# The top's clock mux takes core_clk on two inputs, which the tree builder drove from two leaves
# (flow/cts.tcl). The partition's muxes are left as released, because a change there moves the
# partition's insertion, which the top's tree is balanced to.
set join_clock_mux_inputs 1
# Setup is repaired to 15 ps, so that the final report keeps at least 10 ps, because it and sign-off
# differ by a few ps.
set setup_margin 15

set hold_margin 10

# Flat timing of the hierarchy counts the input ports' budgets from the mean clock arrival of every
# register, the partitions' too, which lies 13.1 ps after the top's own (run R10). Those paths carry
# hold buffers from the tree stage's repair on placement estimates, which left 37 ps of hold slack at
# FF on confirm_data. After routing, hold buffers come off these paths where a path keeps less than
# this setup slack at SS and hold keeps its margin in both modes (flow/trim_hold.tcl).
set trim_hold_ports {lookup_valid lookup_cfg lookup_data* confirm_* result_ready}

# With 128 entries the partitions' registers lie later still, and flat timing read -12.2 ps on
# confirm_data where this view read +12.8 ps (trial R17), so the setup repairs of placement, the tree
# and global routing add 25 ps to the input budgets of these ports, and the hold trim works under the
# same 30 ps in the flat view.
set flat_input_offset 25
set trim_setup_target [expr {30 + $flat_input_offset}]

# The partition's budgets bound the top's side of each boundary path, which the top's own timing does
# not see, because the partition registers its core-side ports. After the hold trim, cells on those
# paths change to the SL flavour until each side keeps this margin under its budget (flow/budget_swap.tcl).
# The sides count from the mean clock arrival at the partition's registers, which is the arrival at its
# clock pin plus the partition's mean insertion at SS, which make partition_budgets reports: 333.4 to
# 335.5 ps over the four instances in the flat timing of trial R17, on the partition with 128 entries
# (318.6 to 320.0 ps on the partition of release run R10). It must be measured again when the partition
# changes.
set partition_master adj_channel
set partition_clock_insertion 334.9
set budget_margin 10

# Shift-mode hold is not repaired at the top. Its misses there are at the functional input ports, which
# the shift constraints time from 0 ps, and a repair in the shift session alone took 1,384 buffers and
# cost 357 ps of functional setup.
set shift_hold_repair 0

# Every register of the top is in core_clk's domain in functional mode, and the domains of the
# partitions cross inside them, so the top has no crossing to repair in shift mode: a path from a
# partition's scan_clk branch is one clock in functional mode.
set crossing_hold_margin 0

# Global routing keeps 5% of each layer's tracks for the detailed router, at some 10% average use.
# With a quarter, 15% or a tenth kept, one to four gcells stayed one track over capacity, each run
# in another place (under a partition's lane pins, above its core-side pins, at SRAM pin edges).
set layer_adjustment 0.05

# Flip-chip bumps on M9 in a checkerboard of 9 rows 35 um apart, centred on the die, so that the
# north and south edges lie as close to a row as the middle does. Along a row the bumps stand 32.4 um
# apart and alternate between VDD and VSS, and the next row starts with the other net. A VDD bump sits
# on every sixth VDD strap of M9, a VSS bump on the VSS strap 2.7 um to its right. A bump feeds its
# strap over the 16 um of its pad, so it is given as five feed points along the strap.
set bump_rows 9
set bump_row_first 28.0
set bump_row_pitch 35.0
set bump_first 35.73
set bump_pitch 32.4
set bump_net_offset {VDD 0.0 VSS 2.7}
set bumps_per_row 21
set bump_pad 16.0
set bump_layer M9
