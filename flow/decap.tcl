# Free sites are taken rule by rule, each rule a target and a reach in um: clock (the drivers of clock nets),
# macro_supply (the macros' supply pin shapes) and remaining (every other free site, reach ignored). In each row a
# gap inside a rule's boxes takes the widest decap that fits, from the west.
proc flow_place_decap {cells rules report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [lmap name $cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            flow_fail "decap: no cell $name"
        }
        set master
    }]
    set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

    # free sites by row
    set rows {}
    foreach row [$block getRows] {
        if {[[$row getSite] getClass] ne "CORE"} continue
        lassign [$row getOrigin] x y
        set site_width [[$row getSite] getWidth]
        set sites [$row getSiteCount]
        set height [[$row getSite] getHeight]
        lappend rows [dict create row $row x $x y $y top [expr {$y + $height}] site_width $site_width \
            free [lrepeat $sites 1]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        lappend taken [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows [flow_decap_mark $rows $taken]

    # targets of each rule
    set targets {}
    foreach {rule reach} $rules {
        set margin [expr {round($reach * $dbu)}]
        set boxes {}
        switch $rule {
            clock {
                set drivers {}
                foreach net [$block getNets] {
                    if {[$net getSigType] ne "CLOCK"} continue
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                        }
                    }
                }
                foreach name [lsort [dict keys $drivers]] {
                    set box [[dict get $drivers $name] getBBox]
                    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
                }
                utl::report "decap: [dict size $drivers] clock drivers"
            }
            macro_supply {
                set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
                foreach inst $macros {
                    foreach box [flow_decap_supply_boxes $inst] {
                        lassign $box x0 y0 x1 y1
                        lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                    }
                }
                utl::report "decap: [llength $macros] macros, [llength $boxes] supply pin shapes"
            }
            remaining {
                set core [$block getCoreArea]
                set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
            }
            default {
                flow_fail "decap: unknown rule $rule"
            }
        }
        lappend targets $rule $boxes
    }

    # placement, rule by rule
    set placed 0
    set channel [open $report_file w]
    puts $channel [format "%-14s %s" rule [join [lmap master $masters { format %16s [$master getName] }]]]
    foreach {rule boxes} $targets {
        set counts [dict create]
        foreach master $masters {
            dict set counts [$master getName] 0
        }
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set entry [lindex $rows $index]
            dict with entry {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$y0 >= $top || $y1 <= $y} continue
                set first [expr {max(0, ($x0 - $x + $site_width - 1) / $site_width)}]
                set last [expr {min([llength $free], ($x1 - $x) / $site_width)}]
                set site $first
                while {$site < $last} {
                    if {![lindex $free $site]} {
                        incr site
                        continue
                    }
                    set end $site
                    while {$end < $last && [lindex $free $end]} {
                        incr end
                    }
                    foreach master $masters {
                        set width [expr {[$master getWidth] / $site_width}]
                        while {$end - $site >= $width} {
                            set inst [odb::dbInst_create $block $master DECAP_$placed]
                            $inst setOrient [$row getOrient]
                            $inst setLocation [expr {$x + $site * $site_width}] $y
                            $inst setPlacementStatus PLACED
                            for {set used $site} {$used < $site + $width} {incr used} {
                                lset free $used 0
                            }
                            incr site $width
                            incr placed
                            dict incr counts [$master getName]
                        }
                    }
                    set site [expr {$end + 1}]
                }
            }
            lset rows $index [dict replace $entry free $free]
        }
        puts $channel [format "%-14s %s" $rule [join [lmap {name count} $counts { format %16d $count }]]]
        utl::report "decap $rule: [join [lmap {name count} $counts { list $count $name }] {, }]"
    }
    close $channel
    utl::report "decap: placed $placed cells"
    return $placed
}

proc flow_decap_mark {rows boxes} {
    set marked {}
    foreach entry $rows {
        dict with entry {}
        set sites [llength $free]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $top || $y1 <= $y} continue
            set first [expr {max(0, ($x0 - $x) / $site_width)}]
            set last [expr {min($sites, ($x1 - $x + $site_width - 1) / $site_width)}]
            for {set site $first} {$site < $last} {incr site} {
                lset free $site 0
            }
        }
        lappend marked [dict replace $entry free $free]
    }
    return $marked
}

# supply pin shapes of a macro in the block's coordinates
proc flow_decap_supply_boxes {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [[$inst getBBox] xMin]
    set base [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        flow_fail "decap: [$inst getName] is turned ($orient)"
    }
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                lappend boxes [list [expr {$origin + $x0}] [expr {$base + $y0}] [expr {$origin + $x1}] [expr {$base + $y1}]]
            }
        }
    }
    return $boxes
}
