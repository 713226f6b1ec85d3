source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

set input $::env(CHECK_INPUT)
if {![file exists $input]} {
    flow_fail "no database $input"
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]
set errors {}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# groups and their wiring
set groups [dict create]
set spare_area 0.0
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + $area}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {![string match sg13g2_tie* [$master getName]] && $net ne "NULL"} {
                    lappend errors "$name output [[$iterm getMTerm] getName] is connected"
                }
            } elseif {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} {
                lappend errors "$name input [[$iterm getMTerm] getName] is not held by its group's tie cells"
            }
        }
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_tie* [$master getName]]} {
        lappend logic [list $name {*}[center $inst]]
    }
}
set kinds [expr {[llength $spare_group_cells] / 2 + 2}]
set expected [expr {2 + [tcl::mathop::+ {*}[lmap {name count} $spare_group_cells { set count }]]}]
if {[dict size $groups] != $spare_group_count} {
    lappend errors "[dict size $groups] spare groups, $spare_group_count expected"
}
set centers {}
dict for {group insts} $groups {
    if {[llength $insts] != $expected} {
        lappend errors "spare group $group has [llength $insts] cells, $expected expected"
    }
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    lappend centers [list $group [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# nothing over a macro or in a placement blockage
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [$inst getName] [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    lappend keepouts [list blockage [$blockage getBBox]]
}
dict for {group insts} $groups {
    foreach inst $insts {
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout owner area
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                lappend errors "[$inst getName] overlaps $owner"
            }
        }
    }
}

# distance from every logic cell to the nearest group
set worst 0.0
set worst_cell ""
foreach cell $logic {
    lassign $cell name x y
    set nearest 1e30
    foreach entry $centers {
        lassign $entry group cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
    }
}
set worst [expr {$worst / $dbu}]
if {![llength $logic] || ![llength $centers]} {
    lappend errors "no logic cells or no spare groups to measure"
} elseif {$worst > $reach} {
    lappend errors "[string map {\\ {}} $worst_cell] lies [format %.1f $worst] um from the nearest spare group, over $reach um"
}

# revision tie pairs side by side
set pairs 0
if {[info exists revision_tie_pattern]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $revision_tie_pattern $name] || ![string match *u_high $name]} continue
        set partner [$block findInst [string range $name 0 end-4]low]
        if {$partner eq "NULL"} {
            lappend errors "revision tie $name has no partner"
            continue
        }
        lassign [center $inst] x1 y1
        lassign [center $partner] x2 y2
        set gap [expr {hypot($x1 - $x2, $y1 - $y2) / $dbu}]
        if {$gap > $revision_tie_reach} {
            lappend errors "revision ties [string map {\\ {}} $name] and its partner stand [format %.1f $gap] um apart"
        }
        incr pairs
    }
    if {$pairs != $revision_bits} {
        lappend errors "$pairs revision tie pairs, $revision_bits expected"
    }
}

set report [file join $level_dir spares.rpt]
set channel [open $report w]
puts $channel "database $input"
puts $channel [format "spare groups %d, %d cells of %d kinds each" [dict size $groups] $expected $kinds]
puts $channel [format "spare area %.1f um2, %.2f%% of the other standard cells' %.1f um2" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $channel [format "farthest logic cell from a group %.1f um (%s), limit %.1f um" $worst [string map {\\ {}} $worst_cell] $reach]
if {[info exists revision_tie_pattern]} {
    puts $channel "revision tie pairs $pairs"
}
foreach error $errors {
    puts $channel "error: $error"
}
puts $channel [expr {[llength $errors] ? "SPARES FAIL" : "SPARES PASS"}]
close $channel
if {[llength $errors]} {
    flow_fail "spare check: [llength $errors] errors, first: [lindex $errors 0]"
}
utl::report "spare check passed, written to $report"
