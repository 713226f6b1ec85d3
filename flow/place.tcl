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

# tie-high cells shared by groups of tied pins, in name order so that a group stays within one register
proc share_tie_high {fanout} {
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set tied_pins {}
    set old_ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tie_master || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm L_HI] getNet]
        if {[llength [$net getBTerms]]} continue
        lappend old_ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend tied_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
            }
        }
    }
    foreach pin $tied_pins {
        [lindex $pin 1] disconnect
    }
    foreach inst $old_ties {
        set net [[$inst findITerm L_HI] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set tie_count 0
    set pins [lmap pin [lsort -dictionary -index 0 $tied_pins] { lindex $pin 1 }]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set tie [odb::dbInst_create $block $tie_master tie_high_$tie_count]
        set net [odb::dbNet_create $block tie_high_${tie_count}_net]
        [$tie findITerm L_HI] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
            $iterm connect $net
        }
        incr tie_count
    }
    utl::report "[llength $pins] tied-high pins share $tie_count tie cells"
}
source $flow_dir/spares.tcl
if {[info exists revision_tie_pattern]} {
    flow_keep_revision_ties
}

# A level whose flops mostly lack a reset gets its tie cells here, so that global placement makes room for them.
# Added after placement, the top's 4,954 tie cells (36,000 um2) moved their neighbours by 12 um on average and set
# the worst path 1.5 ns back.
if {[info exists tie_cells_before_placement] && $tie_cells_before_placement} {
    if {[info exists tie_high_fanout]} {
        share_tie_high $tie_high_fanout
    } else {
        repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
    }
    repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
}
if {[file exists $flow_dir/$level/pre_global_place.tcl]} {
    source $flow_dir/$level/pre_global_place.tcl
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# spares and revision ties, while the level's placement blockages still stand
if {[info exists revision_tie_pattern]} {
    flow_place_revision_ties
}
if {[info exists spare_group_count]} {
    flow_place_spares
    if {[info exists spare_global_placement] && $spare_global_placement} {
        global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven
    }
}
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
flow_repair_setup -setup_margin 0.0 -skip_gate_cloning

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
