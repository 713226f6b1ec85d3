source [file join [file dirname [info script]] load.tcl]

set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    flow_fail "no database $input"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
    flow_fail "$input holds no block"
}

# The clock tree is every cell that drives a clock net, so the rtl's clock gates count there and not as logic.
proc cell_class {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    switch -glob -- [$master getType] {
        BLOCK* { return macro }
        CORE_SPACER { return fill }
        CORE_WELLTAP { return tap }
        CORE_ANTENNACELL { return diode }
        CORE* {}
        default { flow_fail "[$inst getName] is a $name of type [$master getType]" }
    }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        return fill
    }
    if {[string match spare_* [$inst getName]]} {
        return spare
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return clock
        }
    }
    if {[string match sg13g2_tie* $name]} {
        return tie
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dly* $name]} {
        return buffer
    }
    return logic
}

set classes {logic buffer clock tie spare fill tap diode macro}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
foreach inst [$block getInsts] {
    dict incr counts [cell_class $inst]
}

set report [file join $level_dir cells_by_class.rpt]
set channel [open $report w]
puts $channel "database $input"
set standard 0
foreach class $classes {
    puts $channel [format "%-8s %8d" $class [dict get $counts $class]]
    if {$class ne "macro"} {
        incr standard [dict get $counts $class]
    }
}
set without_fill [expr {$standard - [dict get $counts fill] - [dict get $counts tap] - [dict get $counts diode] - [dict get $counts spare]}]
puts $channel [format "%-8s %8d" standard $standard]
puts $channel [format "%-8s %8d" functional $without_fill]
close $channel
utl::report "cells of [$block getName] by class: [join [lmap class $classes { list $class [dict get $counts $class] }] {, }], written to $report"
