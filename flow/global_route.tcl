source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_cts.odb
flow_dont_use
flow_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# a level may add its own cells ahead of routing
if {[file exists $flow_dir/$level/pre_global_route.tcl]} {
    source $flow_dir/$level/pre_global_route.tcl
}

# the lower layers are derated hardest, because a crowded Metal2 slows detailed routing most
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# overflow that remains is reported and checked by the level's own congestion check, not fatal here
set congestion_iterations [expr {[info exists global_route_iterations] ? $global_route_iterations : 100}]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $level_dir/5_grt_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
flow_timing_report [file join $level_dir 5_grt_before_repair.rpt]

# repair with global-route parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $level_dir/5_grt_congestion_repair.rpt

# antennas
if {$antenna_iterations > 0} {
    repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin $antenna_margin
}
check_placement -verbose
check_antennas -report_file $level_dir/5_grt_antennas.rpt

flow_supplies
check_supplies
check_macros
estimate_parasitics -global_routing
write_db $level_dir/5_grt.odb
flow_timing_report [file join $level_dir 5_grt_timing.rpt]
