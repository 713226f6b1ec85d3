# floorplan
set core_utilization 0.52
set utilization_tolerance 0.03
set core_margin_x 11.52
set core_margin_y 11.34
set macro_halo 10.0

# the cluster row, its halo and the 60 um corridor must stay below the top's
# keep-out line, which leaves a cluster die of about 1,230 um in height
set maximum_core_height 1207.08
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_orientations {{*g_lane?0?.*} MX {*g_lane?1?.*} R0}

# corridor beside the srams for lane 1's signals
set corridor_track_share 0.25
set corridor_layers {Metal2 Metal4}

# spares
# One group holds about 130 um2, so 50 groups take 2% of the cell area of release 1.1 and leave every logic cell
# within about 100 um of a group at placement. Buffers added later stand a little farther out.
set spare_group_count 50
set spare_group_cells {sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_xnor2_1 1 sg13g2_inv_2 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1}
set spare_reach 110.0
set spare_clearance 10.0
set spare_channel_width 45.0
set spare_channel_masters {}
set spare_refine_rounds 6
set spare_move_radius 15.0
set spare_density_window 10.0
set spare_group_spread 25.0

# pins
set pin_edges {* north}
set pin_layer Metal4
set lane_buses {lane_command 16 lane_operand 32 lane_result 32}

# grid
set grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1

# routing
set signal_layers {Metal1 Metal5}
set route_layers {Metal2 Metal5}

# scan chains by clock, named by their scan_in and scan_out bits
set scan_chains {clk_core {0 1 2 3}}
set scan_no_chain_end {}

# clock tree
# the liberty fanout limit of 8 holds on the tree too, so leaf clusters stay at 8 sinks
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# timing repair
# extraction at sign-off reads fast-corner hold up to 0.06 ns worse and slow-corner slew 2% worse than the flow's estimates
set setup_margin 0.05
set hold_margin 0.12
set slew_margin 20
set cap_margin 20

# global routing
# 0.65 on Metal2 overflowed in the corridor east of the srams, and 0.5 left none
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_iterations 5
set antenna_margin 30

# decoupling
# Decap cells are placed before detailed routing, beside the clock drivers and then within 10 um of the SRAM halos
# along the supply stripes. The other free sites stay open for the router's antenna diodes and fill.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_rules {clock 4.0 macro_supply 20.0}
set decap_stage route

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views
# the sign-off extraction scales the capacitance by corner
set corner_capacitance_scale {slow 1.12 fast 0.88}
# write_timing_model gives the setup and hold arcs single values. It is run at the slowest transition that the top
# may give the data pins (avu-eco-11: 0.76, 0.44 and 0.26 ns) and at the clock pin's (0.128, 0.081, 0.054 ns), and
# its values are compared there with the level's own timing. The arcs are then written as tables over the data
# pin's transition, from the fastest to that slowest one, so that the top reads each check at its own transition.
set view_input_transition {slow 0.8 typ 0.5 fast 0.3}
set view_clock_transition {slow 0.13 typ 0.08 fast 0.05}
set view_check_transitions {slow {0.02 0.1 0.2 0.4 0.8} typ {0.02 0.06 0.12 0.25 0.5} fast {0.02 0.04 0.08 0.15 0.3}}
