source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_route.odb
flow_dont_use
flow_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set block [ord::get_db_block]

# parasitics of the routed wires
# The platform has one extraction model, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_eco_input.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/5_eco_input.spef
}
flow_timing_report [file join $level_dir 5_eco_before.rpt]

# placement before the repair
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# clock drivers over the fanout limit
flow_split_clock_drivers 8
flow_supplies

# repair on extracted parasitics
# Cells that the repair leaves alone are locked, so that legalization moves only new and resized cells.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires
# Rerouting only the nets whose pins changed left the router working against the old wires in every region
# (634,000 violations in its first pass on avu-route-2), so every signal wire is routed again from the guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added"
set congestion_iterations [expr {[info exists global_route_iterations] ? $global_route_iterations : 100}]
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $level_dir/5_eco_congestion.rpt

# detailed routing, then antennas as after the first route
set route_options {}
if {[info exists detail_route_iterations]} {
    lappend route_options -droute_end_iter $detail_route_iterations
}
detailed_route -output_drc $level_dir/5_eco_drc.rpt -output_maze $level_dir/5_eco_maze.log -verbose 1 {*}$route_options
set round 0
while {[check_antennas] && $round < $antenna_iterations} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $level_dir/5_eco_drc.rpt -output_maze $level_dir/5_eco_maze.log -verbose 1 {*}$route_options
    incr round
}
check_antennas -report_file $level_dir/5_eco_antennas.rpt

flow_supplies
check_placement -verbose
write_db $level_dir/5_eco.odb

# timing on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_eco_output.spef
foreach corner $corners {
    read_spef -corner $corner $level_dir/5_eco_output.spef
}
flow_timing_report [file join $level_dir 5_eco_timing.rpt]
