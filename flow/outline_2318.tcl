# ROUTING
set signal_layers {met1 met2 met3 met4}
set supply_layers {met4 met5}
set supply_pin_layer met5

# CELLS
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}

# FLOORPLAN
set core_margin {5.52 5.44}
set macro_halo 15.0
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set position_master sky130_sram_1kbyte_1rw1r_8x1024_8

# Outline
# The box comes to 2317.94 x 2371.84 um on the site and row grids. At 2300 um the west
# gap overflowed and the east gap did not, so the box is 18 um wider and the west gap takes
# 68% of the width between the columns. The 55 um of extra height gives the bottom strip,
# where the west arm's nets turn east, 20 more rows (runs/17).
set core_side 2318.0
set core_height 2372.0
set west_gap_share 0.68
# The lower and upper strips have four rows more than release 1.2 took, from the bottom strip,
# which did not overflow: with the mended RTL the lower strip's mouth at the east gap ran out
# of horizontal tracks, and the global route sent its nets across ring macros 6 and 7
# (runs/35).
set strip_rows {top 14 bottom 34}
set notch_fraction 0.2

# Without core_side, the box would be sized for target_utilization and held to the outline goal.
set target_utilization 0.45
set outline_goal_um2 4930000

# Edge corridors carry the ten port-0 side pins of a macro on met2 and met4, with three
# tracks a pin beside the halo.
set corridor_tracks_per_pin 3

# West arm
# A 466 um passage beside the position macro still overflowed global routing by 211 beside
# and below it, and 486 um had none (runs/20).
set position_passage 486.0
# The position macro stands 60 um below the notch line, because the tree's legalization
# failed between it and ring macro 0 when they stood 84 um apart (runs/17).
set position_drop 60.0

# Ring macros by column, listed south to north. The serpentine runs up the west column,
# down the centre column and up the east column, so each read edge faces the next write edge.
set ring_columns {
  west   {orient R0 macros {0 1 2}}
  centre {orient MX macros {5 4 3}}
  east   {orient R0 macros {6 7 8}}
}

# No lane regions: release 1.1's regions were bound to no group and had no effect (runs/20).
set lanes_per_row 4

# PINS
set pin_order designed
set pin_edges {
  adc_data south adc_valid south
  sum_data north sum_valid north
  enc_pos west enc_valid west
  reg_req west reg_we west reg_addr west reg_wdata west reg_ack west reg_rdata west
  clk_smp west clk_reg west rst_smp_n west rst_reg_n west
  scan_en west test_mode west scan_in west scan_out west
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_tracks 2
set edge_pin_margin 20.0

# Every west-edge pin stands below the position macro, so that none of their nets crosses
# the inside corner. Placed above it, they overflowed the west corridor (runs/20).
set west_pin_groups {
  below_position {enc_pos enc_valid clk_smp clk_reg rst_smp_n rst_reg_n scan_en test_mode reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
}
# The west-edge pins stand three met3 tracks apart, since at one and two tracks the global
# route overflowed between them (runs/17, runs/20).
set west_pin_tracks 3
# A placement blockage 20 um deep in front of the west-edge pins keeps room for pin access.
# The hold delay cells of enc_pos filled that corner to 83% and left 66 router markers (runs/20).
set west_pin_apron 20.0

# POWER GRID
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# PLACEMENT
# At 0.66 the placer packed the passage and the corner at the west-edge pins, and at 0.50
# it spread cells over the first macro level (runs/20).
set place_density 0.55
# Timing-driven placement keeps none of the buffers of its own repair (49,753 um2 on the
# 2589 um core), since the placed repair that follows is enough.
set keep_resize_below_overflow 0.0
set setup_margin 0.3
# Nets that get a buffer tree by location before the repair (flow/fanout_trees.tcl). None
# here: the repair buffers every net, the reset and scan_en as long chains (runs/29).
set fanout_tree_nets {}
set fanout_tree_leaf 24
set fanout_tree_branch 8
set fanout_tree_leaf_cell sky130_fd_sc_hd__buf_4
set fanout_tree_branch_cell sky130_fd_sc_hd__buf_8

# SCAN
set scan_chains {clk_smp 8 clk_reg 1}
set synchronizer_pattern {*stage_q*}

# CLOCK TREE
set hold_margin 0.05
set clock_pin_slew 0.20
set clock_pin_tile 80.0
set port_window 0.25
# A free site on each side of every hold delay cell in the clock-tree, global-route and
# routing stages, for pin access at the west edge (runs/21).
set hold_cell_padding 1

# GLOBAL ROUTE
# Sign-off found 0.5 ns less setup slack on a scan-input path than the global-route
# estimate (runs/12).
set route_setup_margin 0.3
# Slew repair here works to 80% of the limit, as at placement. Release 1.1 used 40: a 979 um
# data net with nine pins met the limit here and read 0.998 ns at the slow corner once routed
# (runs/15). The route and close stages now repair slew on extracted parasitics, and margin 40
# resized about 6,950 cells at this stage (runs/29). At 20 the global route overflows as at 40
# (339, before the repair) and the closed layout carries 34k um2 less cell area (runs/31,
# runs/32).
set grt_slew_margin 20

# DETAILED ROUTE
set post_route_setup_margin 0.05
set post_route_hold_margin 0.02
# Slew repair on extracted parasitics takes pins over 85% of the 0.75 ns limit at the slow
# corner, with a repeater every 600 um of routed path (runs/16).
set post_route_slew_limit 0.6375
set route_repeater_spacing 600.0
# Drivers of nets over the same limit are first sized up to a stronger cell of the same
# function, or get a buffer beside a hold delay cell, before repeaters are placed
# (flow/routing.tcl). At a global-route slew margin of 20 the route stage otherwise ended with
# 32 such nets of 35 to 220 um of routed path, too short for a repeater, and the close stage's
# sizing of them set off detours (runs/31). With this on, the route stage ended with 7 pins
# over and the close stage met every item in its second round (runs/32).
set post_route_size_drivers 1

# TIMING GROUPS
set slip_cells {u_slip*}
set loop_margin 0.51

# FLOORPLAN CHECK
set max_utilization 0.60
set max_local_utilization 0.70
set corner_window 150.0
