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
# The outline goal is the box at target_utilization of the free area (a 2209 um core), where
# global routing overflowed by 141,000 to 172,000 in three layouts (runs/17). The core is the
# box sized from their figures: corridors and gaps that carry the nets crossing each macro
# level at about a third of their tracks, and regions that hold their cells at about 55%
# after the growth measured at placement. It is 54 um taller than wide, for the bottom strip.
set target_utilization 0.45
set outline_goal_um2 4930000
set core_side 2318.0
set core_height 2372.0
set macro_halo 15.0
set notch_fraction 0.2
set core_margin {5.52 5.44}
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set position_master sky130_sram_1kbyte_1rw1r_8x1024_8

# The macros' port-0 control and address pins (ten) face west and port 1's face east. An edge
# corridor gives each of the ten three vertical tracks on met2 and met4 beside the halo, and
# holds no rows: flush with the core edge, those pins could be reached only through gcells of
# no capacity.
set corridor_tracks_per_pin 3
set edge_corridor 24.38

# The west gap carries the nets from the west arm to the north arm and takes 68% of the width
# that the columns and corridors leave: at an even split, the first macro level was crossed
# over its macros beside the west arm while the east gap had room.
set west_gap_share 0.68

# The west arm holds the position macro against the west corridor, the correction lanes of
# rows 0 to 3, the slip controller and the input registers, and a passage beside the position
# macro for the nets on their way north. It takes 30 um more of the box's height than the
# strips' share would give: with less, it was filled to 55% and the north strips to 33%. The
# position macro stands 60 um below the notch line, since the tree's legalization failed
# between it and ring macro 0 at 84 um apart.
# At 436 um the passage was up to 26 vertical tracks a gcell row short where it starts, beside
# the lower part of the position macro (runs/20): 11 um at 2.39 adjusted tracks per um, and
# the cells that the placer puts in a wider passage need their share too.
# At 466 um the first run to detailed routing still overflowed by 211 beside and below the
# position macro; at 486 um the global route of the tree's database had none (runs/20).
set position_passage 486.0
set position_drop 60.0

# Rows of the top and bottom strips of the north arm; the lower and upper strips share the
# rest. The bottom strip carries the traffic that leaves the west arm eastward: at 22 rows the
# west arm's nets crossed the first macro level over ring macro 0 and through the notch
# (overflow 12,522), at 42 rows they turned east there (2,308).
set strip_rows {top 14 bottom 42}

# Ring macros by column, listed south to north. The serpentine runs up the west column,
# down the centre column and up the east column, so each read edge faces the next write edge.
set ring_columns {
  west   {orient R0 macros {0 1 2}}
  centre {orient MX macros {5 4 3}}
  east   {orient R0 macros {6 7 8}}
}

# PINS
# Every west-edge group stands below the position macro, one track apart, so that none of
# their nets has to cross the inside corner.
set pin_edges {
  adc_data south adc_valid south
  sum_data north sum_valid north
  enc_pos west enc_valid west
  reg_req west reg_we west reg_addr west reg_wdata west reg_ack west reg_rdata west
  clk_smp west clk_reg west rst_smp_n west rst_reg_n west
  scan_en west test_mode west scan_in west scan_out west
}
set west_pin_groups {
  below_position {enc_pos enc_valid clk_smp clk_reg rst_smp_n rst_reg_n scan_en test_mode reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_tracks 2
# Three tracks apart: at two, the corner below the position macro still overflowed by 256,
# nearly all of it vertical wiring between the pins (runs/20).
set west_pin_tracks 3
# Depth of the placement blockage in front of each group of west-edge pins.
set west_pin_apron 20.0
set edge_pin_margin 20.0

# POWER GRID
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# PLACEMENT
# Timing-driven placement kept 49,753 um2 of buffers from its own repair_design on the
# 2589 um core (12.9% of the cell area); the placed repair that follows is enough.
# At a target density of 0.66 the placer filled the passage beside the position macro to 63%
# and the corner below it around the west-edge pins, while the west arm as a whole held 56%;
# global routing after the tree overflowed by 1,403 there. At 0.50 the cells spread north
# over the first macro level and 4,000 overflowed across it; at 0.55, 818 (runs/20).
set place_density 0.55
set keep_resize_below_overflow 0.0
set setup_margin 0.3
# Sign-off found 0.5 ns less setup slack on one scan-input path than the global-route estimate.
set route_setup_margin 0.3
set post_route_setup_margin 0.05
set post_route_hold_margin 0.02
# Post-route slew repair on extracted parasitics (flow/routing.tcl): pins over 85% of the
# 0.75 ns limit at the slow corner, repeaters every 600 um of routed path.
set post_route_slew_limit 0.6375
set route_repeater_spacing 600.0

# SCAN
set scan_chains {clk_smp 8 clk_reg 1}
set synchronizer_pattern {*stage_q*}

# CLOCK TREE
set hold_margin 0.05
set clock_pin_slew 0.20
set clock_pin_tile 80.0
set port_window 0.25

# TIMING GROUPS
set slip_cells {u_slip*}
set loop_margin 0.51

# FLOORPLAN CHECK
set max_utilization 0.60
set max_local_utilization 0.70
set corner_window 150.0
