# FLOORPLAN
# The die is the block's bounding box. The section-overhead processor owns the
# northeast notch (40% of the width, 45% of the height), so the block keeps no
# rows, cells, pins or wires there. The width is a whole number of sites from
# the core edge to both the far edge and the notch, and the notch's south edge
# lies on a row boundary.
set die_width 434.16
set die_height 443.88
set notch_x 260.496
set notch_y 244.08
set core_margin 2.16

# Slice array in the upper-left leg, centred in it
set slice_channel 12.0

# Buffer RAMs in two rows of three facing pairs, centred on the die
set pair_channel 14.0
set row_channel 16.0
set ram_bottom 34.56

# Parity RAMs in two facing pairs in the east strip
set parity_channel 10.0
set parity_gap 2.16
set parity_offset 24.0                  ;# from the east end of the RAM block

set macro_halo 1.08

# ROUTING
# Top signals run up to M7, which is all they may use over the slices. M8 and
# M9 carry the supply mesh alone.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_layer M7

# PINS
set pin_horizontal_layer M4
set pin_vertical_layer M5
set pin_corner_gap 10.0
set pin_groups_west {rx_clk rx_frame rx_data[*] tx_clk tx_data[*]}
set pin_groups_east {pp_*}
set pin_groups_south {reg_* core_reset_n rx_reset_n tx_reset_n scan_*}

# POWER GRID
set rail_strap_pitch 10.8
set m5_strap_pitch 5.4
set mesh_pitch 10.0
set mesh_offset 5.0
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set mesh_width 2.0
set mesh_spacing 1.6

# SCAN
# Slice s brings its chain c out on chain 8s+c, which runs on through a short
# segment of the top's core_clk flops and ends beside the south scan pins.
# Chains 32 to 47 hold the rest of the top's flops, one clock domain each.
set scan_chains 48
set scan_slice_chains 32
set scan_segment_length 8
set scan_column_width 10.0
set scan_stitched 1

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# The core_clk trunk is built by hand from large buffers no farther apart than
# one segment. The top's trees below it are built by the tree builder and
# padded at their roots to the slices' latency.
set clock_port_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_segment 160.0
set trunk_layers M6-M7
set trunk_cells {core_clk_port core_clk_trunk_* core_clk_north_* core_clk_parity_*}
set pad_buffer BUFx4_ASAP7_75t_L
set ram_clock_buffer BUFx4_ASAP7_75t_L
set pad_limit 30
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_max_skew 35

# The routed trees are padded again on extracted parasitics.
set route_balance flow/vouvray_fec/balance.tcl

# REPAIR
set setup_margin 10
set hold_margin 15
