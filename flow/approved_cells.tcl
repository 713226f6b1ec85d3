#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: approved_cells.tcl LIBERTY OUTPUT_DIR"
    exit 2
}
lassign $argv liberty_path output_dir

if {[catch {open $liberty_path r} channel]} {
    puts stderr "error: cannot read $liberty_path: $channel"
    exit 1
}

# parse cells, pins and sequential groups
set cells {}
set stack {}
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
        lappend stack $group
        switch -- $group {
            cell {
                set cell $name
                dict set cells $cell [dict create area 0 footprint "" icg 0 latch 0 preset 0 pins {}]
            }
            pin {
                if {[lindex $stack end-1] eq "cell"} {
                    set pin $name
                    dict set cells $cell pins $pin [dict create direction "" function "" three_state 0 bus_hold 0 max_capacitance 0]
                }
            }
            latch { dict set cells $cell latch 1 }
        }
        continue
    }
    if {[string match "*\}*" $line] && ![string match "*\{*" $line]} {
        set closed [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$closed eq "pin" && [lindex $stack end] eq "cell"} { set pin "" }
        if {$closed eq "cell"} { set cell "" }
        continue
    }
    if {$cell eq "" || ![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} continue
    set where [lindex $stack end]
    switch -- $where {
        cell {
            switch -- $key {
                area { dict set cells $cell area $value }
                cell_footprint { dict set cells $cell footprint $value }
                clock_gating_integrated_cell { dict set cells $cell icg 1 }
            }
        }
        pin {
            if {$pin eq "" || [lindex $stack end-1] ne "cell"} continue
            switch -- $key {
                direction { dict set cells $cell pins $pin direction $value }
                function { dict set cells $cell pins $pin function $value }
                three_state { dict set cells $cell pins $pin three_state 1 }
                driver_type { if {$value eq "bus_hold"} { dict set cells $cell pins $pin bus_hold 1 } }
                max_capacitance { dict set cells $cell pins $pin max_capacitance $value }
            }
        }
        ff {
            if {$key eq "preset"} { dict set cells $cell preset 1 }
        }
    }
}
close $channel

if {[dict size $cells] == 0} {
    puts stderr "error: no cell found in $liberty_path"
    exit 1
}

# boolean functions
proc to_expr {function} {
    set text [regsub -all {([A-Za-z_][A-Za-z0-9_]*)\s*'} $function {!\1}]
    set text [regsub -all {\)\s*'} $text {)!}]
    if {[string match "*)!*" $text]} { error "unsupported function $function" }
    set text [string map {* " && " & " && " + " || " | " || "} $text]
    set text [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)}]
    return $text
}

proc evaluate {function values} {
    array set v $values
    return [expr "([to_expr $function]) ? 1 : 0"]
}

proc input_pins {cell_data} {
    set names {}
    dict for {name data} [dict get $cell_data pins] {
        if {[dict get $data direction] eq "input"} { lappend names $name }
    }
    return [lsort $names]
}

proc output_pins {cell_data} {
    set names {}
    dict for {name data} [dict get $cell_data pins] {
        if {[dict get $data direction] eq "output" && [dict get $data function] ne ""} { lappend names $name }
    }
    return $names
}

proc truth_table {function inputs} {
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values {}
        for {set i 0} {$i < $count} {incr i} { lappend values [lindex $inputs $i] [expr {($row >> $i) & 1}] }
        lappend table [evaluate $function $values]
    }
    return $table
}

# a 4-input mux: two inputs select each of four others in turn
proc is_mux4 {cell_data} {
    set inputs [input_pins $cell_data]
    set outputs [output_pins $cell_data]
    if {[llength $inputs] != 6 || [llength $outputs] != 1} { return 0 }
    set function [dict get $cell_data pins [lindex $outputs 0] function]
    foreach select_a $inputs {
        foreach select_b $inputs {
            if {[string compare $select_a $select_b] >= 0} continue
            set data [lsearch -all -inline -not -regexp $inputs "^($select_a|$select_b)\$"]
            set chosen {}
            set valid 1
            foreach code {0 1 2 3} {
                set match ""
                foreach candidate $data {
                    set agrees 1
                    for {set row 0} {$row < 16 && $agrees} {incr row} {
                        set values [list $select_a [expr {$code & 1}] $select_b [expr {$code >> 1}]]
                        for {set i 0} {$i < 4} {incr i} { lappend values [lindex $data $i] [expr {($row >> $i) & 1}] }
                        if {[evaluate $function $values] != [dict get $values $candidate]} { set agrees 0 }
                    }
                    if {$agrees} { set match $candidate; break }
                }
                if {$match eq "" || $match in $chosen} { set valid 0; break }
                lappend chosen $match
            }
            if {$valid} { return 1 }
        }
    }
    return 0
}

# buffer or inverter: one input, one output equal to it or its complement
proc single_stage_kind {cell_data} {
    set inputs [input_pins $cell_data]
    set outputs [output_pins $cell_data]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
    set data [dict get $cell_data pins [lindex $outputs 0]]
    if {[dict get $data three_state]} { return "" }
    set table [truth_table [dict get $data function] $inputs]
    if {$table eq {0 1}} { return buffer }
    if {$table eq {1 0}} { return inverter }
    return ""
}

proc output_drive {cell_data} {
    set drive 0
    foreach name [output_pins $cell_data] {
        set drive [expr {max($drive, [dict get $cell_data pins $name max_capacitance])}]
    }
    return $drive
}

# removal rules
set removed {}
set rule_hits [dict create tristate 0 bus_holder 0 latch 0 mux4 0 async_set 0 smallest_drive 0]

proc remove {cell rule reason} {
    upvar removed removed rule_hits rule_hits
    if {[dict exists $removed $cell]} return
    dict set removed $cell [list $rule $reason]
    dict incr rule_hits $rule
}

dict for {cell data} $cells {
    dict for {name pin_data} [dict get $data pins] {
        if {[dict get $pin_data three_state]} { remove $cell tristate "three-state output $name" }
        if {[dict get $pin_data bus_hold]} { remove $cell bus_holder "bus-hold pin $name" }
    }
    if {[dict get $data latch] && ![dict get $data icg]} { remove $cell latch "latch outside a clock gate" }
    if {[dict get $data preset]} { remove $cell async_set "flop with asynchronous set" }
    if {[is_mux4 $data]} { remove $cell mux4 "4-input mux" }
}

# smallest drive of each buffer and inverter footprint
set families {}
dict for {cell data} $cells {
    set kind [single_stage_kind $data]
    if {$kind eq ""} continue
    dict lappend families "$kind [dict get $data footprint]" $cell
}
dict for {family members} $families {
    set ranked {}
    foreach cell $members {
        set data [dict get $cells $cell]
        lappend ranked [list $cell [output_drive $data] [dict get $data area]]
    }
    set ranked [lsort -real -index 1 $ranked]
    set weakest [lindex $ranked 0]
    set ties [lsearch -all -inline -real -index 1 $ranked [lindex $weakest 1]]
    set weakest [lindex [lsort -real -index 2 $ties] 0]
    set drives [expr {[llength $members] == 1 ? "only drive" : "smallest of [llength $members] drives"}]
    remove [lindex $weakest 0] smallest_drive "$drives, [lindex $family 0] footprint [lindex $family 1]"
}

set missed {}
dict for {rule hits} $rule_hits {
    if {$hits == 0} { lappend missed $rule }
}
if {[llength $missed]} {
    puts stderr "error: rules matched no cell in $liberty_path: $missed"
    exit 1
}

# outputs
file mkdir $output_dir
set approved [lsort [lmap cell [dict keys $cells] { if {[dict exists $removed $cell]} continue; set cell }]]

set out [open [file join $output_dir approved_cells.txt] w]
puts $out [join $approved \n]
close $out

set out [open [file join $output_dir dont_use.txt] w]
puts $out [join [lsort [dict keys $removed]] \n]
close $out

set out [open [file join $output_dir approved_cells.rpt] w]
puts $out "liberty $liberty_path"
puts $out "cells [dict size $cells] approved [llength $approved] removed [dict size $removed]"
puts $out ""
puts $out [format "%-24s %-16s %s" cell rule reason]
foreach cell [lsort [dict keys $removed]] {
    lassign [dict get $removed $cell] rule reason
    puts $out [format "%-24s %-16s %s" $cell $rule $reason]
}
close $out

puts "approved [llength $approved] of [dict size $cells] cells, removed [dict size $removed]"
