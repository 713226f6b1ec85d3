if {[info commands flow_fail] eq ""} {
    source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
}
source $flow_dir/avu/settings.tcl
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}
set results {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc box_width {box} {
    return [um [expr {[$box xMax] - [$box xMin]}]]
}
proc box_height {box} {
    return [um [expr {[$box yMax] - [$box yMin]}]]
}
proc area {box} {
    return [expr {[box_width $box] * [box_height $box]}]
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc record {name value target ok} {
    lappend ::results [list $name $value $target [expr {$ok ? "ok" : "MISS"}]]
    if {!$ok} {
        lappend ::misses "$name: $value against $target"
    }
}

# keep-out: the placement blockage in the north-east corner of the die
set keepout NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq "NULL"} {
    flow_fail "no keep-out blockage in the north-east corner"
}
set keepout_width [box_width $keepout]
set keepout_height [box_height $keepout]
record "keep-out width" [format "%.2f um" $keepout_width] [format ">= %.2f um" [expr {[box_width $die] * $keepout_width_share}]] \
    [expr {$keepout_width >= [box_width $die] * $keepout_width_share - 1e-3}]
record "keep-out height" [format "%.2f um" $keepout_height] [format ">= %.2f um" [expr {[box_height $die] * $keepout_height_share}]] \
    [expr {$keepout_height >= [box_height $die] * $keepout_height_share - 1e-3}]

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}
record "cells, macros and rows in the keep-out" [llength $intruders] 0 [expr {[llength $intruders] == 0}]

set topmetal2 [$tech findLayer TopMetal2]
set low_straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] && [$wire getTechVia] ne "NULL"} {
                set layer [[$wire getTechVia] getBottomLayer]
            } elseif {[$wire isVia]} {
                set layer [[$wire getBlockVia] getBottomLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] >= [$topmetal2 getRoutingLevel]} continue
            if {[$wire xMin] < [$keepout xMax] && [$keepout xMin] < [$wire xMax] && [$wire yMin] < [$keepout yMax] && [$keepout yMin] < [$wire yMax]} {
                incr low_straps
            }
        }
    }
}
record "grid shapes below TopMetal2 in the keep-out" $low_straps 0 [expr {$low_straps == 0}]

set guarded {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend guarded [[$box getTechLayer] getName]
    }
}
set unguarded {}
foreach layer $keepout_layers {
    if {$layer ni $guarded} {
        lappend unguarded $layer
    }
}
record "keep-out layers without a routing obstruction" [expr {[llength $unguarded] ? [join $unguarded ", "] : "none"}] "none" [expr {[llength $unguarded] == 0}]

# macros by master
set clusters {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $cluster_master} {
        lappend clusters $inst
    } elseif {$master eq $bank_master} {
        lappend banks $inst
    }
}
record "clusters" [llength $clusters] $cluster_count [expr {[llength $clusters] == $cluster_count}]
record "banks" [llength $banks] 8 [expr {[llength $banks] == 8}]

# cluster row, channels and corridor
set clusters [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $clusters]
set wrong {}
set widest 0.0
set narrowest Inf
set highest 0
set previous NULL
foreach inst $clusters {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box yMin] != [$core yMin]} {
        lappend wrong "[$inst getName] [$inst getOrient] at [um [$box yMin]]"
    }
    if {$previous ne "NULL"} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
    }
    set highest [expr {max($highest, [$box yMax])}]
    set previous $box
}
record "clusters off the south row or not R0" [expr {[llength $wrong] ? [join $wrong ", "] : "none"}] "none" [expr {[llength $wrong] == 0}]
record "channels between clusters" [format "%.2f to %.2f um" $narrowest $widest] [format "<= %.2f um" $channel_width] \
    [expr {$widest <= $channel_width + 1e-3 && $narrowest > 0}]
set corridor [um [expr {[$keepout yMin] - $highest}]]
record "corridor below the keep-out" [format "%.2f um" $corridor] [format ">= %.2f um" $corridor_minimum] [expr {$corridor >= $corridor_minimum - 1e-3}]
set last [lindex $clusters end]
record "last cluster under the keep-out" [format "%.2f um" [um [[$last getBBox] xMin]]] [format ">= %.2f um" [um [$keepout xMin]]] \
    [expr {[[$last getBBox] xMin] >= [$keepout xMin]}]

# banks: two rows north-west of the keep-out line, pin edges facing the channel between them
set rows {}
foreach inst $banks {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
record "bank rows" [llength $row_keys] 2 [expr {[llength $row_keys] == 2}]
set wrong {}
foreach y $row_keys {
    set side [expr {$y == [lindex $row_keys end] ? "north" : "south"}]
    foreach inst [dict get $rows $y] {
        set box [$inst getBBox]
        set expected [dict get $bank_orientations $side]
        if {[$inst getOrient] ne $expected} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
        if {[$box yMin] < [$keepout yMin] || [$box xMax] > [$keepout xMin]} {
            lappend wrong "[$inst getName] outside the north-west"
        }
        set pin_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set pin_y [expr {$pin_y + $y}]
            incr pins
        }
        set pin_y [expr {$pins ? $pin_y / $pins : 0}]
        set facing [expr {$side eq "north" ? ($pin_y - [$box yMin]) < ([$box yMax] - [$box yMin]) / 4 : ([$box yMax] - $pin_y) < ([$box yMax] - [$box yMin]) / 4}]
        if {!$facing} {
            lappend wrong "[$inst getName] pins face away from the channel"
        }
    }
}
record "banks off their row, orientation or pin edge" [expr {[llength $wrong] ? [join $wrong ", "] : "none"}] "none" [expr {[llength $wrong] == 0}]
if {[llength $row_keys] == 2} {
    set north_box [[lindex [dict get $rows [lindex $row_keys 1]] 0] getBBox]
    set south_box [[lindex [dict get $rows [lindex $row_keys 0]] 0] getBBox]
    record "bank channel" [format "%.2f um" [um [expr {[$north_box yMin] - [$south_box yMax]}]]] [format ">= %.2f um" $bank_channel_minimum] \
        [expr {[um [expr {[$north_box yMin] - [$south_box yMax]}]] >= $bank_channel_minimum - 1e-3}]
}

# pins on their edges, south-edge groups at the bottom of their channel
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    incr placed
    set box [$bterm getBBox]
    set edge ""
    foreach {group patterns} $west_pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge west }
        }
    }
    foreach {channel patterns} $south_pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set edge "south $channel" }
        }
    }
    if {$edge eq "west"} {
        if {[$box xMin] != [$die xMin]} {
            lappend wrong "$name off the west edge"
        }
    } elseif {[lindex $edge 0] eq "south"} {
        set channel [lindex $edge 1]
        set left [[[lindex $clusters $channel] getBBox] xMax]
        set right [[[lindex $clusters [expr {$channel + 1}]] getBBox] xMin]
        if {[$box yMin] != [$die yMin] || [$box xMin] < $left || [$box xMax] > $right} {
            lappend wrong "$name outside channel $channel"
        }
    } else {
        lappend wrong "$name belongs to no interface"
    }
}
record "signal pins off their edge" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "none"}] "none ($placed placed)" [expr {[llength $wrong] == 0}]

set wrong {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        lappend wrong "$net_name has no pins"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
                lappend wrong "$net_name pin off the east and west edges"
            }
        }
    }
}
record "supply pins off the die edge or $supply_pin_layer" [expr {[llength $wrong] ? [join [lsort -unique $wrong] ", "] : "none"}] "none" [expr {[llength $wrong] == 0}]

# utilization at the start, over the core area that clusters, banks, halos and the keep-out leave free
set core [$block getCoreArea]
set keepout_core [expr {([$keepout xMax] > [$core xMax] ? [um [$core xMax]] : [um [$keepout xMax]]) - [um [$keepout xMin]]}]
set keepout_core [expr {$keepout_core * (([$keepout yMax] > [$core yMax] ? [um [$core yMax]] : [um [$keepout yMax]]) - [um [$keepout yMin]])}]
set free_area [expr {[area $core] - $keepout_core}]
foreach inst [concat $clusters $banks] {
    set halo [expr {$inst in $clusters ? $cluster_halo : $bank_halo}]
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([box_width $box] + 2 * $halo) * ([box_height $box] + 2 * $halo)}]
}
proc cell_area {block_object} {
    set total 0.0
    foreach inst [$block_object getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}
set start_file [expr {[info exists ::env(CHECK_START)] ? $::env(CHECK_START) : [file join [file dirname $::env(CHECK_INPUT)] 2_floorplan.odb]}]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_area [cell_area [[$start_db getChip] getBlock]]
set start_utilization [expr {$start_area / $free_area}]
record "start utilization of the free area" [format "%.1f %%" [expr {100 * $start_utilization}]] \
    [format "%.0f +- %.0f %%" [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]] \
    [expr {abs($start_utilization - $core_utilization) <= $utilization_tolerance}]
set placed_area [cell_area $block]
record "placed cell area over the same" [format "%.1f %%" [expr {100 * $placed_area / $free_area}]] "reported" 1

# grid layers and TopMetal2 wide-metal spacing
set strap_layers {}
set wide {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            dict set strap_layers $layer 1
            set width [um [expr {min([$wire getDX], [$wire getDY])}]]
            if {$layer eq $wide_spacing_layer && $width > $wide_spacing_width} {
                lappend wide [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
set stray {}
foreach layer [dict keys $strap_layers] {
    if {$layer ni $grid_layers} {
        lappend stray $layer
    }
}
record "grid layers outside the plan" [expr {[llength $stray] ? [join $stray ", "] : "none"}] "none of [llength $grid_layers] planned" [expr {[llength $stray] == 0}]
set close 0
set wide [lsort -integer -index 1 $wide]
for {set i 0} {$i < [llength $wide]} {incr i} {
    lassign [lindex $wide $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
        lassign [lindex $wide $j] bx0 by0 bx1 by1
        if {$by0 - $ay1 >= $wide_spacing * $dbu} break
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_y > 0 && $gap_y < $wide_spacing * $dbu && $run_x > $wide_spacing_run * $dbu} { incr close }
        if {$gap_x > 0 && $gap_x < $wide_spacing * $dbu && $run_y > $wide_spacing_run * $dbu} { incr close }
    }
}
record "$wide_spacing_layer pairs wider than $wide_spacing_width um closer than $wide_spacing um" $close 0 [expr {$close == 0}]

# routing layers
set bottom [$tech findLayer [lindex $signal_layers 0]]
set top [$tech findLayer [lindex $signal_layers end]]
record "signal layers" [join $signal_layers -] "within Metal1-TopMetal2" \
    [expr {$bottom ne "NULL" && $top ne "NULL" && [$bottom getRoutingLevel] >= 1 && [$top getRoutingLevel] <= [$topmetal2 getRoutingLevel]}]

foreach result $results {
    lassign $result name value target verdict
    puts [format "%-54s %-24s %-24s %s" $name $value $target $verdict]
}
if {[llength $misses]} {
    flow_fail "floorplan targets missed: [join $misses {; }]"
}
utl::report "floorplan targets met"
