source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]

read_db $::env(CHECK_INPUT)
flow_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# hold buffers between the ports and the first or last register, found by walking the netlist
proc stops_walk {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE}} { return 1 }
    }
    return 0
}
proc count_hold {nets forward} {
    set seen {}
    set found 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[stops_walk $inst] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[string match hold* [$inst getName]]} { incr found }
                foreach other [$inst getITerms] {
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set input_nets {}
set output_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend input_nets [$bterm getNet]
    } else {
        lappend output_nets [$bterm getNet]
    }
}
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set at_inputs [count_hold $input_nets 1]
set at_outputs [count_hold $output_nets 0]

# worst fast-corner hold at the ports
proc worst_hold {args} {
    set paths [find_timing_paths -corner fast -path_delay min {*}$args]
    if {![llength $paths]} { return "none" }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [file join $level_dir port_hold_[file rootname [file tail $::env(CHECK_INPUT)]].rpt]
set channel [open $report w]
puts $channel [format "%-32s %s" "hold buffers in the design" $hold_buffers]
puts $channel [format "%-32s %s" "hold buffers behind inputs" $at_inputs]
puts $channel [format "%-32s %s" "hold buffers ahead of outputs" $at_outputs]
puts $channel [format "%-32s %s" "fast hold from inputs (ns)" [worst_hold -from [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]]]
puts $channel [format "%-32s %s" "fast hold to outputs (ns)" [worst_hold -to [all_outputs]]]
close $channel
utl::report "hold buffers: $hold_buffers in all, $at_inputs behind inputs, $at_outputs ahead of outputs, in $report"
