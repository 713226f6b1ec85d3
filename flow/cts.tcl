source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/4_scan.odb
read_constraints $::env(SDC)
flow_dont_use
flow_rc
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]

# port buffers, and a tie cell for every tied pin instead of one net across the block
# the placement stage removed the netlist's output buffers along with the others, so they go back in here
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
if {![info exists tie_cells_before_placement] || !$tie_cells_before_placement} {
    repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
    repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
}

# level's own branches, built ahead of the tree
if {[file exists $flow_dir/$level/pre_cts.tcl]} {
    source $flow_dir/$level/pre_cts.tcl
}

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none

# a level may rework the tree and its floorplan before legalization
if {[file exists $flow_dir/$level/post_cts.tcl]} {
    source $flow_dir/$level/post_cts.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

flow_legalize

# port budgets move to the registers' mean clock arrival once the tree exists
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -digits 3

# repair at both corners, electrical first, then setup and hold
if {[info exists repair_max_transition]} {
    set_max_transition $repair_max_transition [current_design]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set tree_setup_margin [expr {[info exists cts_setup_margin] ? $cts_setup_margin : $setup_margin}]
flow_repair_setup -setup_margin $tree_setup_margin -skip_gate_cloning
if {[info exists scan_hold_at_capture] && $scan_hold_at_capture} {
    flow_repair_capture_hold {get_pins -hierarchical */SCD} $hold_margin $scan_hold_buffer $scan_hold_rounds -placement
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
flow_repair_setup -setup_margin $tree_setup_margin -skip_gate_cloning

# Legalizing the hold buffers moves their neighbours too, so a level with many can repair setup once more on
# legal positions.
if {[info exists setup_repair_after_legalization] && $setup_repair_after_legalization} {
    flow_legalize
    estimate_parasitics -placement
    flow_repair_setup -setup_margin $tree_setup_margin -skip_gate_cloning
}

flow_legalize
optimize_mirroring
check_placement -verbose
flow_supplies
check_supplies
check_macros
estimate_parasitics -placement
write_db $level_dir/5_cts.odb

flow_timing_report [file join $level_dir 5_cts_timing.rpt]
