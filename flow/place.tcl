source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/2_floorplan.odb
check_macros
check_supplies
read_constraints $::env(SDC)
flow_dont_use
flow_rc

# scan ports stay free here, so that shift paths are timed and repaired as well
unset_case_analysis [get_ports {scan_en test_mode}]
check_constrained

set_routing_layers -signal [join $route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] 0.3

# global placement
remove_buffers

# A level whose flops mostly lack a reset gets its tie cells here, one for each tied pin, so that global placement
# makes room for them. Added after placement, the top's 4,954 tie cells (36,000 um2) moved their neighbours by
# 12 um on average and set the worst path 1.5 ns back.
if {[info exists tie_cells_before_placement] && $tie_cells_before_placement} {
    repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
    repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven
if {[file exists $flow_dir/$level/post_global_place.tcl]} {
    source $flow_dir/$level/post_global_place.tcl
}
estimate_parasitics -placement
check_macros
write_db $level_dir/3_gpl.odb
if {$::env(STOP_AFTER) eq "gpl"} {
    report_checks -corner slow -path_delay max -format full_clock_expanded -digits 3
    report_worst_slack -max -digits 3
    exit
}

# electrical and setup repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -skip_gate_cloning

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
flow_supplies
check_supplies
check_macros

estimate_parasitics -placement
write_db $level_dir/4_place.odb

# placed timing at the slow corner
set report [file join $level_dir 4_place_timing.rpt]
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -corner slow -path_delay min -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
