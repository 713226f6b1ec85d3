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

# A keep-out's obstructions only hold the level's own cells and wires out of it. They are left out of the abstract,
# so that the SoC sees the keep-out free on the layers that it blocks.
if {$::env(CORNER) eq "slow"} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $keepouts} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $views_dir/$level.lef
}
