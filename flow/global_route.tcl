source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_cts.odb
flow_dont_use
flow_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# the global router's overflow markers, one line per gcell, with the total by direction
proc flow_congestion_report {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set channel [open $report w]
    set totals {}
    foreach category [$block getMarkerCategories] {
        if {[$category getName] ne "Global route"} continue
        foreach direction [$category getMarkerCategories] {
            set total 0
            foreach marker [$direction getMarkers] {
                set box [$marker getBBox]
                if {![regexp {overflow:(\d+)} [$marker getComment] -> overflow]} {
                    close $channel
                    flow_fail "unparsed congestion marker: [$marker getComment]"
                }
                incr total $overflow
                puts $channel [format "%s %.1f %.1f %.1f %.1f %s" [lindex [$direction getName] 0] \
                    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}] [$marker getComment]]
            }
            lappend totals "[$direction getName] $total"
        }
    }
    close $channel
    utl::report "global route overflow: [expr {[llength $totals] ? [join $totals {, }] : {none}}]"
}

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
if {[info exists route_clock_nets_first] && $route_clock_nets_first} {
    # Signal nets lose their pins while the clock nets, and those that the level names, are routed alone, and get
    # them back inside an incremental route, which leaves the first routes in place. The spare and revision tie
    # nets keep theirs, since their cells are marked do-not-touch.
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[info exists route_first_nets] && [dict exists $route_first_nets [$net getName]]} continue
        set pins [$net getITerms]
        if {[llength $pins] == 0} continue
        lappend held [list $net $pins]
        foreach pin $pins {
            $pin disconnect
        }
    }
    global_route -congestion_iterations $congestion_iterations -allow_congestion
    global_route -start_incremental
    foreach entry $held {
        lassign $entry net pins
        foreach pin $pins {
            $pin connect $net
        }
    }
    global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion -verbose \
        -congestion_report_file $level_dir/5_grt_congestion.rpt
    flow_congestion_report $level_dir/5_grt_first_overflow.rpt
    utl::report "routed the clock nets and [expr {[info exists route_first_nets] ? [dict size $route_first_nets] : 0}] signal nets ahead of [llength $held] others"
} else {
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $level_dir/5_grt_congestion.rpt -allow_congestion
    flow_congestion_report $level_dir/5_grt_first_overflow.rpt
}
estimate_parasitics -global_routing
flow_timing_report [file join $level_dir 5_grt_before_repair.rpt]

# repair with global-route parasitics
# Nets that the repair changes are routed again among all the others, and a few came back around the bank block,
# so a level can repeat the repair on the new routes. Cells that a round leaves alone are locked while it
# legalizes, so that no clock net is routed again behind a moved buffer or register.
set block [ord::get_db_block]
set ::flow_global_routes 1
set repair_rounds [expr {[info exists global_route_repair_rounds] ? $global_route_repair_rounds : 1}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    flow_repair_setup -setup_margin $setup_margin -skip_gate_cloning
    if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
        if {[info exists scan_hold_at_capture] && $scan_hold_at_capture} {
            flow_repair_capture_hold {get_pins -hierarchical */SCD} $hold_margin $scan_hold_buffer $scan_hold_rounds \
                -global_routing
        }
        repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    }
    global_route -start_incremental
    set locked {}
    set legalize_options {}
    if {$repair_rounds > 1} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
            if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        # With its neighbours locked, a long-wire buffer that the repair put over a macro found no free site within
        # the legalizer's default reach of 240 um (avu-grt-11).
        set legalize_options {-max_displacement 1000}
    }
    detailed_placement {*}$legalize_options
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
        -congestion_report_file $level_dir/5_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    set met 1
    foreach corner $corners {
        foreach side {max min} {
            if {$side eq "max"} {
                flow_functional_case
            }
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
            flow_free_case
            utl::report [format "repair round %d: %s %s slack %.3f ns" $round $corner $side [expr {$slack * 1e9}]]
            if {$slack < 0} {
                set met 0
            }
        }
    }
    if {$met} break
}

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
