source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_grt.odb
if {![grt::have_routes]} {
    flow_fail "5_grt.odb holds no global routes"
}

set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# antennas on the stored global routes
# In the global-route session, under its remaining overflow, the reroute behind the top's new diodes had not ended
# after 40 minutes (avu-grt-15). From the stored routes the same round took 15 s.
if {[info exists stored_route_antenna_iterations] && $stored_route_antenna_iterations > 0} {
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    repair_antennas sg13g2_antennanp -iterations $stored_route_antenna_iterations -ratio_margin $antenna_margin
    flow_supplies
    check_placement -verbose
}

# decoupling
if {[info exists decap_cells] && $decap_stage eq "route"} {
    source $flow_dir/decap.tcl
    flow_place_decap $decap_cells $decap_rules $level_dir/5_decap.rpt
    flow_supplies
    detailed_placement
    check_placement -verbose
}

# detailed routing
set route_options {}
if {[info exists detail_route_iterations]} {
    lappend route_options -droute_end_iter $detail_route_iterations
}
detailed_route -output_drc $level_dir/5_route_drc.rpt -output_maze $level_dir/5_route_maze.log -drc_report_iter_step 5 -verbose 1 \
    {*}$route_options

# antennas left by the router
set antenna_rounds [expr {[info exists detail_route_antenna_rounds] ? $detail_route_antenna_rounds : $antenna_iterations}]
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $level_dir/5_route_drc.rpt -output_maze $level_dir/5_route_maze.log -verbose 1 {*}$route_options
    incr round
}
check_antennas -report_file $level_dir/5_route_antennas.rpt

flow_supplies
write_db $level_dir/5_route.odb
