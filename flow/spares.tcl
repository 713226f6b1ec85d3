proc spare_logic_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]] || [string match sg13g2_tie* [$master getName]]} continue
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $cells
}

# Spare groups are seeded by farthest-point traversal over the logic cells, so that each new group goes to the cell
# that is farthest from every group so far. The first seed is the cell nearest the logic's centroid.
proc spare_seeds {cells count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $cells]}]
    set center_y [expr {$sum_y / [llength $cells]}]
    set best 1e30
    foreach cell $cells {
        lassign $cell x y
        set distance [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$distance < $best} {
            set best $distance
            set seed $cell
        }
    }
    set seeds [list $seed]
    set nearest [lmap cell $cells { expr 1e30 }]
    while {1} {
        lassign [lindex $seeds end] seed_x seed_y
        set farthest -1
        set far_distance -1
        set index 0
        set updated {}
        foreach cell $cells distance $nearest {
            lassign $cell x y
            set distance [expr {min($distance, hypot($x - $seed_x, $y - $seed_y))}]
            lappend updated $distance
            if {$distance > $far_distance} {
                set far_distance $distance
                set farthest $index
            }
            incr index
        }
        set nearest $updated
        if {[llength $seeds] == $count} break
        lappend seeds [lindex $cells $farthest]
    }
    return [list $seeds $far_distance]
}

# Groups of spare cells for metal-only changes, each with its own tie cells. Flop inputs are held low, their reset
# high, so that they stay out of the clock tree and the scan chains, and gate inputs are held low. Outputs are open.
proc flow_place_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [spare_logic_cells $block]
    lassign [spare_seeds $cells $::spare_group_count] seeds reach
    utl::report "[llength $seeds] spare groups, every logic cell within [format %.1f [expr {$reach / $dbu}]] um of a seed"

    set low_master [[ord::get_db] findMaster sg13g2_tielo]
    set high_master [[ord::get_db] findMaster sg13g2_tiehi]
    set group 0
    foreach seed $seeds {
        lassign $seed x y
        set low [odb::dbInst_create $block $low_master spare_${group}_tie_low]
        set high [odb::dbInst_create $block $high_master spare_${group}_tie_high]
        set low_net [odb::dbNet_create $block spare_${group}_low]
        set high_net [odb::dbNet_create $block spare_${group}_high]
        [$low findITerm L_LO] connect $low_net
        [$high findITerm L_HI] connect $high_net
        set placed [list $low $high]
        foreach {name count} $::spare_group_cells {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                flow_fail "no spare master $name"
            }
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master spare_${group}_[string map {sg13g2_ {}} $name]_$copy]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                        $iterm connect $high_net
                    } else {
                        $iterm connect $low_net
                    }
                }
                lappend placed $inst
            }
        }
        foreach inst $placed {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
        }
        $low_net setDoNotTouch 1
        $high_net setDoNotTouch 1
        incr group
    }
    utl::report "placed $group spare groups of [expr {[llength $::spare_group_cells] / 2 + 2}] kinds"
}

# The revision tie cells stand in the netlist in pairs, one driving the bit and one open. Both are kept from tie
# repair and sharing, and after global placement each open one moves beside its partner, so that a metal-only change
# can swap them.
proc revision_tie_pairs {pattern} {
    set block [ord::get_db_block]
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![string match *u_high $name]} continue
        set partner [$block findInst [string range $name 0 end-4]low]
        if {$partner eq "NULL"} {
            flow_fail "revision tie $name has no partner"
        }
        set high_net [[$inst findITerm L_HI] getNet]
        set low_net [[$partner findITerm L_LO] getNet]
        set high_loaded [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] + [llength [$high_net getBTerms]] > 1}]
        set low_loaded [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] + [llength [$low_net getBTerms]] > 1}]
        if {$high_loaded == $low_loaded} {
            flow_fail "revision tie pair $name must drive exactly one loaded net"
        }
        if {$low_loaded} {
            lappend pairs [list $partner $inst $low_net]
        } else {
            lappend pairs [list $inst $partner $high_net]
        }
    }
    if {[llength $pairs] != $::revision_bits} {
        flow_fail "[llength $pairs] revision tie pairs for $::revision_bits bits"
    }
    return $pairs
}

proc flow_keep_revision_ties {} {
    foreach pair [revision_tie_pairs $::revision_tie_pattern] {
        lassign $pair driving open net

        # the open tie's output leaves the synthesis netlist on a net of its own
        set iterm [lindex [lmap iterm [$open getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set dangling [$iterm getNet]
        if {$dangling ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $dangling
        }
        $driving setDoNotTouch 1
        $open setDoNotTouch 1
        $net setDoNotTouch 1
    }
}

proc flow_place_revision_ties {} {
    foreach pair [revision_tie_pairs $::revision_tie_pattern] {
        lassign $pair driving open net
        lassign [$driving getLocation] x y
        $open setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
        $open setPlacementStatus PLACED
    }
    utl::report "$::revision_bits revision tie pairs placed side by side"
}
