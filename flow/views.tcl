source [file join [file dirname [info script]] load.tcl]

set stage $::env(VIEW_STAGE)
read_db $level_dir/$stage.odb
set stage_number [lindex [split $stage _] 0]
if {$stage_number >= 5} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC)

# clock ports lose their drivers here, because write_timing_model would otherwise add that delay to every arc
foreach clock [all_clocks] {
    set_drive 0 [get_ports [get_full_name [get_property $clock sources]]]
}
flow_rc
if {$stage in {5_route 6_final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $level_dir/views_$::env(CORNER).spef
    read_spef $level_dir/views_$::env(CORNER).spef
} elseif {$stage_number >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set views_dir $level_dir/views
file mkdir $views_dir
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(CORNER)]
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views_dir/${level}_$corner_name.lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
