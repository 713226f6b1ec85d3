# Logic cells, each with whether it may seed a group and whether it counts in the reach. A seed keeps clear of
# macros and placement blockages, so that no fixed group stands in a blocked gap or against the keep-out, where
# rows are short and routes converge.
# Cells with a cluster close on either side stand in a channel between clusters, whose pocket rows are kept for the
# port nets' long-wire buffers, so they neither seed a group nor count. Nor do cells that global placement left
# over a macro, since legalization moves them out.
proc spare_in_channel {x y macros width} {
    set west 0
    set east 0
    foreach area $macros {
        if {$y < [$area yMin] || $y > [$area yMax]} continue
        if {$x >= [$area xMax] && $x - [$area xMax] < $width} {
            set west 1
        }
        if {$x <= [$area xMin] && [$area xMin] - $x < $width} {
            set east 1
        }
    }
    return [expr {$west && $east}]
}

proc spare_channel_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::spare_channel_masters} {
            lappend macros [$inst getBBox]
        }
    }
    return $macros
}

proc spare_logic_cells {block clearance channel_width} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set channel_macros [spare_channel_macros $block]
    set keepouts $macros
    foreach blockage [$block getBlockages] {
        lappend keepouts [$blockage getBBox]
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]] || [regexp {^sg13g2_(tie|buf_|dly|antenna)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set counted [expr {![spare_in_channel $x $y $channel_macros $channel_width]}]
        foreach area $macros {
            if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                set counted 0
            }
        }
        set allowed $counted
        foreach area $keepouts {
            if {$x > [$area xMin] - $clearance && $x < [$area xMax] + $clearance &&
                $y > [$area yMin] - $clearance && $y < [$area yMax] + $clearance} {
                set allowed 0
                break
            }
        }
        lappend cells [list $x $y $allowed $counted]
    }
    return $cells
}

# Groups are seeded by farthest-point traversal, so that each new group goes to the allowed cell that is farthest
# from every group so far. The first seed is the allowed cell nearest the logic's centroid. The reach returned is
# taken over the cells that count.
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
        lassign $cell x y allowed
        set distance [expr {hypot($x - $center_x, $y - $center_y)}]
        if {$allowed && $distance < $best} {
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
        set reach 0
        set updated {}
        set index 0
        foreach cell $cells distance $nearest {
            lassign $cell x y allowed counted
            set distance [expr {min($distance, hypot($x - $seed_x, $y - $seed_y))}]
            lappend updated $distance
            if {$counted} {
                set reach [expr {max($reach, $distance)}]
            }
            if {$allowed && $distance > $far_distance} {
                set far_distance $distance
                set farthest $index
            }
            incr index
        }
        set nearest $updated
        if {[llength $seeds] == $count} break
        lappend seeds [lindex $cells $farthest]
    }
    return [list $seeds $reach]
}

# Farthest-point seeds leave the largest distance up to twice the best. A few rounds move each seed to the allowed
# cell nearest the middle of the cells it serves, and the round with the smallest reach is kept.
proc spare_refine {cells seeds reach rounds} {
    set best_seeds $seeds
    set best_reach $reach
    for {set round 0} {$round < $rounds} {incr round} {
        set boxes [lrepeat [llength $seeds] {}]
        foreach cell $cells {
            lassign $cell x y allowed counted
            if {!$counted} continue
            set nearest 1e30
            set index 0
            set owner 0
            foreach seed $seeds {
                set distance [expr {hypot($x - [lindex $seed 0], $y - [lindex $seed 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set owner $index
                }
                incr index
            }
            set box [lindex $boxes $owner]
            if {$box eq ""} {
                set box [list $x $y $x $y]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
            }
            lset boxes $owner $box
        }
        set moved {}
        foreach seed $seeds box $boxes {
            if {$box eq ""} {
                lappend moved $seed
                continue
            }
            lassign $box x0 y0 x1 y1
            set target_x [expr {($x0 + $x1) / 2.0}]
            set target_y [expr {($y0 + $y1) / 2.0}]
            set nearest 1e30
            set choice $seed
            foreach cell $cells {
                if {![lindex $cell 2]} continue
                set distance [expr {hypot([lindex $cell 0] - $target_x, [lindex $cell 1] - $target_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set choice $cell
                }
            }
            lappend moved $choice
        }
        set seeds $moved
        set reach 0
        foreach cell $cells {
            lassign $cell x y allowed counted
            if {!$counted} continue
            set nearest 1e30
            foreach seed $seeds {
                set nearest [expr {min($nearest, hypot($x - [lindex $seed 0], $y - [lindex $seed 1]))}]
            }
            set reach [expr {max($reach, $nearest)}]
        }
        if {$reach < $best_reach} {
            set best_reach $reach
            set best_seeds $seeds
        }
    }
    return [list $best_seeds $best_reach]
}

# Each seed moves to the allowed cell within the radius that stands in the least crowded window of cell area, so
# that a group takes its rows where the global placement left room.
proc spare_sparse_seeds {block cells seeds radius window} {
    set area [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $window}],[expr {([$box yMin] + [$box yMax]) / 2 / $window}]"
        dict incr area $key [expr {[$master getWidth] * [$master getHeight] / 1000}]
    }
    set moved {}
    foreach seed $seeds {
        lassign $seed seed_x seed_y
        set best ""
        set best_area 1e30
        foreach cell $cells {
            lassign $cell x y allowed
            if {!$allowed || abs($x - $seed_x) > $radius || abs($y - $seed_y) > $radius} continue
            if {hypot($x - $seed_x, $y - $seed_y) > $radius} continue
            set column [expr {$x / $window}]
            set row [expr {$y / $window}]
            set total 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$column + $dx}],[expr {$row + $dy}]"
                    if {[dict exists $area $key]} {
                        incr total [dict get $area $key]
                    }
                }
            }
            if {$total < $best_area} {
                set best_area $total
                set best $cell
            }
        }
        lappend moved [expr {$best eq "" ? $seed : $best}]
    }
    set reach 0
    foreach cell $cells {
        lassign $cell x y allowed counted
        if {!$counted} continue
        set nearest 1e30
        foreach seed $moved {
            set nearest [expr {min($nearest, hypot($x - [lindex $seed 0], $y - [lindex $seed 1]))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    return [list $moved $reach]
}

# A line goes to the legal start nearest its centre on the point, in a free span of the row segment between the
# fixed cells. Returns the start, or an empty string where no span is wide enough.
proc spare_line_start {segment x width} {
    lassign $segment row_y row_x row_end site_width site_height
    set wanted [expr {$x - $width / 2}]
    set wanted [expr {$row_x + max(0, ($wanted - $row_x) / $site_width) * $site_width}]
    if {$wanted + $width > $row_end} {
        set wanted [expr {$row_x + max(0, ($row_end - $width - $row_x) / $site_width) * $site_width}]
    }
    set blocked {}
    foreach box $::spare_fixed_boxes {
        lassign $box x0 y0 x1 y1
        if {$row_y < $y1 && $row_y + $site_height > $y0 && $x1 > $row_x && $x0 < $row_end} {
            lappend blocked [list $x0 $x1]
        }
    }
    set best ""
    set left $row_x
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
        lassign $span x0 x1
        set low [expr {$row_x + (($left - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width - $width}]
        if {$high >= $low} {
            set start [expr {min(max($wanted, $low), $high)}]
            if {$best eq "" || abs($start - $wanted) < abs($best - $wanted)} {
                set best $start
            }
        }
        set left [expr {max($left, $x1)}]
    }
    return $best
}

# Cells are set side by side on legal sites in one or more rows around a point and fixed, so that legalization of
# the rest cannot scatter them. Legalized together with the logic, a third of the top's groups had a cell over
# 20 um from the group's centre, one 158 um.
proc spare_place_fixed {block insts x y row_count} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set site [$row getSite]
        lappend rows [list $row_y $row_x [expr {$row_x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] \
            [$site getHeight] [$row getOrient]]
    }
    set heights [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
    set index -1
    foreach height $heights {
        if {$height <= $y} {
            incr index
        }
    }
    set index [expr {max(0, min($index, [llength $heights] - $row_count))}]

    # widest first, each to the shorter row
    set lines [lrepeat $row_count {}]
    set widths [lrepeat $row_count 0]
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
        set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset lines $shortest [concat [lindex $lines $shortest] [list $inst]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
    }

    if {![info exists ::spare_fixed_boxes]} {
        set ::spare_fixed_boxes {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
                set box [$inst getBBox]
                lappend ::spare_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # The lines take the rows, up to eight above or below the point, and the free spans in them that lie nearest
    # the point. Beside the bank read registers, which stay fixed through global placement, a line at the point's
    # own rows was pushed up to 100 um along the row, and just below a bank's halo a row stops short of the point.
    set chosen {}
    set starts {}
    set best_cost ""
    foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set first [expr {$index + $offset}]
        if {$first < 0 || $first + $row_count > [llength $heights]} continue
        set lines_rows {}
        set lines_starts {}
        set cost [expr {abs([lindex $heights $first] - [lindex $heights $index])}]
        foreach height [lrange $heights $first [expr {$first + $row_count - 1}]] width $widths {
            set line_row ""
            set line_start ""
            foreach row $rows {
                if {[lindex $row 0] != $height} continue
                set start [spare_line_start $row $x $width]
                if {$start eq ""} continue
                if {$line_start eq "" || abs($start + $width / 2 - $x) < abs($line_start + $width / 2 - $x)} {
                    set line_row $row
                    set line_start $start
                }
            }
            if {$line_start eq ""} {
                set cost ""
                break
            }
            lappend lines_rows $line_row
            lappend lines_starts $line_start
            set cost [expr {$cost + abs($line_start + $width / 2 - $x)}]
        }
        if {$cost ne "" && ($best_cost eq "" || $cost < $best_cost)} {
            set best_cost $cost
            set chosen $lines_rows
            set starts $lines_starts
        }
    }
    if {$best_cost eq ""} {
        set dbu [$block getDbUnitsPerMicron]
        flow_fail "no room in the rows near [expr {double($y) / $dbu}] um for fixed spare cells near [expr {double($x) / $dbu}] um"
    }

    for {set line 0} {$line < $row_count} {incr line} {
        lassign [lindex $chosen $line] row_y row_x row_end site_width site_height orient
        set width [lindex $widths $line]
        set start [lindex $starts $line]
        lappend ::spare_fixed_boxes [list $start $row_y [expr {$start + $width}] [expr {$row_y + $site_height}]]
        foreach inst [lindex $lines $line] {
            $inst setOrient $orient
            $inst setLocation $start $row_y
            $inst setPlacementStatus FIRM
            incr start [[$inst getMaster] getWidth]
        }
    }
}

# Groups of spare cells for metal-only changes, each with its own tie cells. Flop inputs are held low, their reset
# high, so that they stay out of the clock tree and the scan chains, and gate inputs are held low. Outputs are open.
proc flow_place_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [spare_logic_cells $block [expr {round($::spare_clearance * $dbu)}] [expr {round($::spare_channel_width * $dbu)}]]
    lassign [spare_seeds $cells $::spare_group_count] seeds reach
    utl::report "[llength $seeds] spare groups seeded, every logic cell within [format %.1f [expr {$reach / $dbu}]] um of a seed"
    lassign [spare_refine $cells $seeds $reach $::spare_refine_rounds] seeds reach
    utl::report "seeds refined, every logic cell within [format %.1f [expr {$reach / $dbu}]] um of a seed"
    if {[info exists ::spare_move_radius] && $::spare_move_radius > 0} {
        lassign [spare_sparse_seeds $block $cells $seeds [expr {round($::spare_move_radius * $dbu)}] \
            [expr {round($::spare_density_window * $dbu)}]] seeds reach
        utl::report "seeds moved to open rows, every logic cell within [format %.1f [expr {$reach / $dbu}]] um of a seed"
    }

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
        spare_place_fixed $block $placed $x $y 2
        foreach inst $placed {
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
    set block [ord::get_db_block]
    foreach pair [revision_tie_pairs $::revision_tie_pattern] {
        lassign $pair driving open net
        lassign [$driving getLocation] x y
        spare_place_fixed $block [list $driving $open] $x $y 1
    }
    utl::report "$::revision_bits revision tie pairs placed side by side"
}
