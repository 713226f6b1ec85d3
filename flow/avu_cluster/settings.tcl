# floorplan
set core_utilization 0.52
set utilization_tolerance 0.03
set core_margin_x 11.52
set core_margin_y 11.34
set macro_halo 10.0
set macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_orientations {{*g_lane?0?.*} MX {*g_lane?1?.*} R0}

# corridor beside the srams for lane 1's signals
set corridor_track_share 0.25
set corridor_layers {Metal2 Metal4}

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
