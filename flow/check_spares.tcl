source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl
source $flow_dir/spares.tcl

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

proc clean {name} {
    return [string map {\\ {}} $name]
}

proc net_driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# groups, their ties and wiring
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
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set tie_net [expr {$pin eq "L_LO" ? "spare_${group}_low" : "spare_${group}_high"}]
                if {[string match sg13g2_tie* [$master getName]]} {
                    if {$net eq "NULL" || [$net getName] ne $tie_net} {
                        lappend errors "$name does not drive $tie_net"
                    }
                } elseif {$net ne "NULL"} {
                    lappend errors "$name output $pin is connected"
                }
                continue
            }
            set tie_net [expr {$pin eq "RESET_B" ? "spare_${group}_high" : "spare_${group}_low"}]
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend errors "$name input $pin is not on $tie_net"
            }
        }
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(tie|buf_|dly|antenna)} [$master getName]]} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        lappend logic [list $name {*}[center $inst]]
    }
}

# logic in the channels between clusters is left out of the reach
set macros [spare_channel_macros $block]
set channel_cells 0
set logic [lmap cell $logic {
    lassign $cell name x y
    if {[spare_in_channel $x $y $macros [expr {round($spare_channel_width * $dbu)}]]} {
        incr channel_cells
        continue
    }
    set cell
}]

# each tie net of a group holds that group's cells alone, behind the right tie cell
foreach net [$block getNets] {
    if {![regexp {^spare_(\d+)_(low|high)$} [$net getName] -> group polarity]} continue
    set expected_driver [expr {$polarity eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    if {[net_driver_master $net] ne $expected_driver} {
        lappend errors "[$net getName] is not driven by $expected_driver"
    }
    if {[llength [$net getBTerms]]} {
        lappend errors "[$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
        if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
            lappend errors "[$net getName] reaches [clean [[$iterm getInst] getName]], outside its group"
        }
    }
}

set kinds [expr {[llength $spare_group_cells] / 2 + 2}]
set expected [expr {2 + [tcl::mathop::+ {*}[lmap {name count} $spare_group_cells { set count }]]}]
if {[dict size $groups] != $spare_group_count} {
    lappend errors "[dict size $groups] spare groups, $spare_group_count expected"
}
set centers {}
set widest 0.0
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
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    lappend centers [list $group $x $y]
    foreach inst $insts {
        lassign [center $inst] cx cy
        set spread [expr {hypot($cx - $x, $cy - $y) / $dbu}]
        set widest [expr {max($widest, $spread)}]
        if {$spread > $spare_group_spread} {
            lappend errors "[$inst getName] lies [format %.1f $spread] um from its group's centre, over $spare_group_spread um"
        }
    }
}

# nothing over a macro, in a placement blockage, or east of the keep-out's west edge
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [$inst getName] [$inst getBBox]]
    }
}
set die [$block getDieArea]
set keepout_box ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list blockage $box]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_box $box
    }
}
set keepout_clearance [expr {round($spare_clearance * $dbu)}]
dict for {group insts} $groups {
    foreach inst $insts {
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout owner area
            if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
                lappend errors "[$inst getName] overlaps [clean $owner]"
            }
        }
        if {$keepout_box ne "" && [$box xMax] > [$keepout_box xMin] - $keepout_clearance &&
                [$box yMax] > [$keepout_box yMin] - $keepout_clearance} {
            lappend errors "[$inst getName] stands within $spare_clearance um of the keep-out"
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
    lappend errors "[clean $worst_cell] lies [format %.1f $worst] um from the nearest spare group, over $reach um"
}

# revision tie pairs side by side, the layout's revision against the rtl's
set pairs 0
set revision 0
if {[info exists revision_tie_pattern]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $revision_tie_pattern $name] || ![string match *u_high $name]} continue
        if {![regexp {g_revision\\?\[(\d+)\\?\]} $name -> bit]} {
            lappend errors "revision tie [clean $name] names no bit"
            continue
        }
        set partner [$block findInst [string range $name 0 end-4]low]
        if {$partner eq "NULL"} {
            lappend errors "revision tie [clean $name] has no partner"
            continue
        }
        lassign [center $inst] x1 y1
        lassign [center $partner] x2 y2
        set gap [expr {hypot($x1 - $x2, $y1 - $y2) / $dbu}]
        if {$gap > $revision_tie_reach} {
            lappend errors "revision ties [clean $name] and its partner stand [format %.1f $gap] um apart"
        }
        set high_net [[$inst findITerm L_HI] getNet]
        set low_net [[$partner findITerm L_LO] getNet]
        set loaded {}
        foreach net [list $high_net $low_net] value {1 0} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend loaded $value
            }
        }
        if {[llength $loaded] != 1} {
            lappend errors "revision bit $bit: [llength $loaded] tie cells of its pair drive loads, one expected"
            continue
        }
        set revision [expr {$revision | ([lindex $loaded 0] << $bit)}]
        incr pairs
    }
    if {$pairs != $revision_bits} {
        lappend errors "$pairs revision tie pairs, $revision_bits expected"
    }
    set literal [expr {[info exists ::env(RTL_REVISION)] ? $::env(RTL_REVISION) : ""}]
    if {![regexp {^8'([dhb])([0-9a-fA-F_]+)$} $literal -> base digits]} {
        lappend errors "no rtl revision to compare with (read '$literal')"
    } else {
        set digits [string map {_ {}} $digits]
        set rtl_revision [expr [dict get {d {} h 0x b 0b} $base]$digits]
        if {$revision != $rtl_revision} {
            lappend errors "the layout holds revision $revision, the rtl $rtl_revision"
        }
    }
}

set report [file join $level_dir spares.rpt]
set channel [open $report w]
puts $channel "database $input"
puts $channel [format "spare groups %d, %d cells of %d kinds each" [dict size $groups] $expected $kinds]
puts $channel [format "spare area %.1f um2, %.2f%% of the other standard cells' %.1f um2" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $channel [format "farthest logic cell from a group %.1f um (%s), limit %.1f um, %d cells in channels left out" $worst [clean $worst_cell] $reach $channel_cells]
puts $channel [format "farthest spare cell from its group's centre %.1f um, limit %.1f um" $widest $spare_group_spread]
if {[info exists revision_tie_pattern]} {
    puts $channel "revision tie pairs $pairs, revision held $revision"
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
