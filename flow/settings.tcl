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
set target_utilization 0.45
set macro_halo 15.0
set min_channel 100.0
# The macros' port-0 control and address pins face west and port 1's face east, so the outer
# columns and the position macro stand this far in from the core edge: flush with it, those pins
# could only be reached through gcells of no capacity (global routing overflow 2,307, nearly all
# there). Each corridor carries about ten side pins a macro, plus the halo.
set edge_corridor 50.0
set notch_fraction 0.2
set notch_aspect [expr {1.3 / 0.8}]
set core_margin {5.52 5.44}
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set position_master sky130_sram_1kbyte_1rw1r_8x1024_8

# Ring macros by column, listed south to north. The serpentine runs up the west column,
# down the centre column and up the east column, so each read edge faces the next write edge.
set ring_columns {
  west   {orient R0 macros {0 1 2}}
  centre {orient MX macros {5 4 3}}
  east   {orient R0 macros {6 7 8}}
}

set lanes_per_row 4

# PINS
set pin_order placer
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

# POWER GRID
set met4_strap_width 1.6
set met4_strap_pitch 27.14
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# PLACEMENT
# The west arm and the gap above the inside corner overflowed global routing at 0.55 (total
# overflow 40,844), so cells are spread further into the north channels.
set place_density 0.40
set keep_resize_below_overflow 1.0
set setup_margin 0.3
# No buffer trees before the repair (flow/fanout_trees.tcl).
set fanout_tree_nets {}
# Sign-off found 0.5 ns less setup slack on one scan-input path than the global-route estimate.
set route_setup_margin 0.3
# Slew repair at global routing to 60% of the limit (flow/outline_2318.tcl).
set grt_slew_margin 40
set post_route_setup_margin 0.05
set post_route_hold_margin 0.02
# A free site on each side of every hold delay cell (clock-tree, global-route and routing
# stages), off here; the sized outline sets it (flow/outline_2318.tcl).
set hold_cell_padding 0
# Post-route slew repair on extracted parasitics (flow/routing.tcl): pins over 85% of the
# 0.75 ns limit at the slow corner, repeaters every 600 um of routed path.
set post_route_slew_limit 0.6375
set route_repeater_spacing 600.0
# Driver sizing before the repeaters (flow/routing.tcl), off as in flow/outline_2318.tcl.
set post_route_size_drivers 0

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
set max_local_utilization 0.65
set corner_window 150.0
