source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses {}
proc miss {text} {
    lappend ::misses $text
    utl::report "MISS $text"
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# utilization of the free area, at the start and now
proc row_area {chip_block} {
    set area 0.0
    foreach row [$chip_block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}
proc cell_area {chip_block} {
    set area 0.0
    foreach inst [$chip_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START)
set start_block [[$start_db getChip] getBlock]
set start_utilization [expr {[cell_area $start_block] / [row_area $start_block]}]
set placed_utilization [expr {[cell_area $block] / [row_area $block]}]
utl::report [format "utilization of the free area: %.3f at the start, %.3f placed" $start_utilization $placed_utilization]
if {abs($start_utilization - $core_utilization) > $utilization_tolerance} {
    miss [format "start utilization %.3f is not within %.2f of %.2f" $start_utilization $utilization_tolerance $core_utilization]
}

# macros: orientation, halos, keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {pattern orient} $macro_orientations {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "[llength $found] macros match $pattern"
        continue
    }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orient} {
        miss "[$inst getName] is [$inst getOrient], not $orient"
    }
}
set halo [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach row [$block getRows] {
    foreach area $halo_boxes {
        if {[overlaps [corners [$row getBBox]] $area]} {
            miss "row [$row getName] enters a macro halo"
            break
        }
    }
}
set keepout_boxes [lmap area [expr {[info exists keepouts] ? $keepouts : {}}] {
    lmap value $area { expr {round($value * $dbu)} }
}]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] isBlock]} continue
    foreach area [concat $halo_boxes $keepout_boxes] {
        if {[overlaps [corners [$inst getBBox]] $area]} {
            miss "[$inst getName] lies in a macro halo or keep-out"
            break
        }
    }
}
foreach inst $macros {
    foreach area $keepout_boxes {
        if {[overlaps [corners [$inst getBBox]] $area]} {
            miss "[$inst getName] lies in a keep-out"
        }
    }
}

# signal pins: edges, layers, lane order
set die [$block getDieArea]
set signal_top [lindex $signal_layers 1]
set signal_top_level [[$tech findLayer $signal_top] getRoutingLevel]
set pin_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$bterm getName]]
    set edge ""
    foreach {pattern side} $pin_edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "pin $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set on_edge [dict get [list north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
                east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}]] $edge]
            if {!$on_edge} {
                miss "pin $name is not on the $edge edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top_level} {
                miss "pin $name is on [[$box getTechLayer] getName], above $signal_top"
            }
            dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
if {[info exists lane_buses]} {
    set lane_order {}
    foreach bus [dict keys $lane_buses] {
        set width [dict get $lane_buses $bus]
        foreach name [dict keys $pin_x] {
            if {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
                dict lappend lane_order [expr {$bit / $width}] [list [lsearch [dict keys $lane_buses] $bus] $bit $name]
            }
        }
    }
    set previous_east -1
    foreach lane [lsort -integer [dict keys $lane_order]] {
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $lane_order $lane]]]
        set last -1
        foreach entry $ordered {
            set x [dict get $pin_x [lindex $entry 2]]
            if {$x <= $last} {
                miss "lane $lane pin [lindex $entry 2] is out of order"
            }
            if {$x <= $previous_east} {
                miss "lane $lane pin [lindex $entry 2] lies among an earlier lane's pins"
            }
            set last $x
        }
        set previous_east $last
    }
}

# routing and grid layers against the locked limits
set limits [file join signoff $level.limits.toml]
set channel [open $limits r]
set text [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_top]} {
    miss "$limits gives no top_layer"
} elseif {$signal_top ne $limit_top} {
    miss "signals route up to $signal_top, the limit is $limit_top"
}
if {[regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply] && [lindex $grid_layers end] ne $limit_supply} {
    miss "the grid reaches [lindex $grid_layers end], the limit is $limit_supply"
}
set grid_used {}
set keepout_floor [expr {[info exists keepout_lowest_layer] ? [[$tech findLayer $keepout_lowest_layer] getRoutingLevel] : 0}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            dict set grid_used [$layer getName] 1
            foreach area $keepout_boxes {
                if {[$layer getRoutingLevel] < $keepout_floor && [overlaps [corners $box] $area]} {
                    miss "[$net getName] strap on [$layer getName] crosses a keep-out"
                }
            }
        }
    }
}
foreach layer [dict keys $grid_used] {
    if {$layer ni $grid_layers} {
        miss "grid strap on $layer, outside $grid_layers"
    }
}
foreach layer $grid_layers {
    if {![dict exists $grid_used $layer]} {
        miss "grid has no strap on $layer"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                miss "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_pin_layer"
            }
        }
    }
}

# scan: every register a scan flop, its enable on scan_en or a buffer of it
set enable_nets {}
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} continue
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend pending [$pin getNet]
            }
        }
    }
}
# spare flops stay off the chains with their scan enable on their group's tie-low net
set registers 0
set spares 0
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    incr registers
    set enable [$inst findITerm SCE]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $enable ne "NULL" && [$enable getNet] ne "NULL" &&
        [[$enable getNet] getName] eq "spare_${group}_low"} {
        incr spares
        continue
    }
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        miss "register [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    } elseif {[$enable getNet] eq "NULL" || ![dict exists $enable_nets [[$enable getNet] getName]]} {
        miss "register [$inst getName] has its scan enable off scan_en"
    }
}
utl::report "$registers registers checked for scan, $spares of them spare flops off the chains"

if {[llength $misses]} {
    flow_fail "[llength $misses] floorplan misses"
}
utl::report "floorplan check passed"
