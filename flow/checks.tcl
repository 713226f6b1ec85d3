proc flow_fail {message} {
    utl::report "FLOW FAIL $message"
    exit 1
}

# sdc with every name matched
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*STA-0\d+\].* not found.*$} $log]
    if {[llength $misses]} {
        flow_fail "[llength $misses] names in $sdc match nothing: [join $misses {; }]"
    }
}

# every endpoint timed
# scan data pins that have no net yet are left out, because the chains are stitched after placement
proc check_constrained {} {
    set unstitched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pin [$inst findITerm SCD]
        if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
            dict set unstitched [string map {\\ {}} [$inst getName]]/SCD 1
        }
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
    set log [utl::redirectStringEnd]
    set problems {}
    set section ""
    foreach line [split $log \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*unconstrained endpoints*" $section]} {
                lappend problems $section
            }
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {[string match "*unconstrained endpoints*" $section]} {
            if {![dict exists $unstitched $name]} {
                lappend problems "unconstrained endpoint $name"
            }
            continue
        }
        lappend problems "$section: $name"
    }
    if {[llength $problems]} {
        flow_fail "check_setup: [llength $problems] items: [join [lrange $problems 0 9] {; }]"
    }
    utl::report "check_setup clean apart from [dict size $unstitched] unstitched scan data pins"
}

# macros inside the core, on the grid, apart, legally oriented and with no rows below them
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set errors {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend errors "$name is off the manufacturing grid at $x $y"
        }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {$orient ni $allowed} {
            lappend errors "$name has orientation $orient, which its master does not allow"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend errors "$name overlaps $other"
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
                lappend errors "row [$row getName] runs under $name"
                break
            }
        }
        lappend boxes $name $box
    }
    if {[llength $errors]} {
        flow_fail "illegal macro placement: [join $errors {; }]"
    }
}

# every supply pin on a supply net of its kind, and each grid reaching its cells
proc check_supplies {} {
    set block [ord::get_db_block]
    set errors {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $errors]} {
        flow_fail "[llength $errors] supply pins: [join [lrange $errors 0 19] {; }]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file [file join $::level_dir grid_$net.rpt]} message]} {
            flow_fail "grid of $net: $message"
        }
    }
}

# worst and total slack of each corner, then the worst paths
proc flow_timing_report {report} {
    set channel [open $report w]
    puts $channel [format "%-8s %-6s %10s %10s" corner check wns_ns tns_ns]
    set summary {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set check [dict get {max setup min hold} $side]
            if {$side eq "max"} {
                flow_functional_case
            }
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            puts $channel [format "%-8s %-6s %10.3f %10.3f" $corner $check $worst $total]
            lappend summary [format "%s %s %.3f/%.3f" $corner $check $worst $total]
            flow_free_case
        }
    }
    close $channel
    foreach corner $::corners {
        flow_functional_case
        report_checks -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
        flow_free_case
        report_checks -corner $corner -path_delay min -format full_clock_expanded -digits 3 >> $report
    }
    report_clock_skew -digits 3 >> $report
    report_design_area >> $report
    utl::report "slack (wns/tns ns): [join $summary {, }]"
}
