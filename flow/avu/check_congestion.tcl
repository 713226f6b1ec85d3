source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
source $flow_dir/avu/settings.tcl

read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set results {}

# corridor and channels from the clusters and the keep-out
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
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cluster_master} {
        lappend clusters [$inst getBBox]
    }
}
set clusters [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $clusters]
set cluster_top [[lindex $clusters 0] yMax]
set cluster_middle [expr {([[lindex $clusters 0] yMin] + $cluster_top) / 2}]
set regions [list corridor [list [$keepout xMin] $cluster_top [$die xMax] [$keepout yMin]]]
for {set index 0} {$index < [llength $clusters] - 1} {incr index} {
    lappend regions "channel $index" [list [[lindex $clusters $index] xMax] [[lindex $clusters $index] yMin] \
        [[lindex $clusters [expr {$index + 1}]] xMin] $cluster_top]
}

# overflowed gcells from the last global route, whose usage and capacity the database keeps for every layer
# The incremental routes of the repair rounds write no congestion report, so the grid is read instead.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    flow_fail "the database holds no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set overflow {}
set checked_gcells 0
foreach {name box} $regions {
    dict set overflow $name 0
    lassign $box x0 y0 x1 y1
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        if {[lindex $grid_x [expr {$i + 1}]] <= $x0 || [lindex $grid_x $i] >= $x1} continue
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            if {[lindex $grid_y [expr {$j + 1}]] <= $y0 || [lindex $grid_y $j] >= $y1} continue
            incr checked_gcells
            foreach layer [$tech getLayers] {
                if {[$layer getType] ne "ROUTING"} continue
                if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                    dict incr overflow $name
                }
            }
        }
    }
}
if {$checked_gcells == 0} {
    flow_fail "no gcell of the global-route grid lies in the corridor or the channels"
}

# nets across a cut through each region, against the tracks of each layer that crosses it
# The corridor is cut across at its west end, where every net to cluster 3 enters it, and a channel halfway up.
proc crossings {layer_name position low high vertical_cut} {
    set nets {}
    foreach net [$::block getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne $layer_name} continue
            set box [$guide getBox]
            if {$vertical_cut} {
                set inside [expr {[$box xMin] <= $position && $position < [$box xMax] && [$box yMin] < $high && $low < [$box yMax]}]
            } else {
                set inside [expr {[$box yMin] <= $position && $position < [$box yMax] && [$box xMin] < $high && $low < [$box xMax]}]
            }
            if {$inside} {
                dict set nets [$net getName] 1
                break
            }
        }
    }
    return [dict size $nets]
}
proc tracks {layer_name low high vertical_cut} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set count 0
    foreach coordinate [expr {$vertical_cut ? [$grid getGridY] : [$grid getGridX]}] {
        if {$coordinate >= $low && $coordinate < $high} { incr count }
    }
    return $count
}
set route_levels [lmap layer $route_layers { [$tech findLayer $layer] getRoutingLevel }]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set vertical_cut [expr {$name eq "corridor"}]
    set direction [expr {$vertical_cut ? "HORIZONTAL" : "VERTICAL"}]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} continue
        set level [$layer getRoutingLevel]
        if {$level < [lindex $route_levels 0] || $level > [lindex $route_levels 1]} continue
        set layer_name [$layer getName]
        if {$vertical_cut} {
            set used [crossings $layer_name $x0 $y0 $y1 1]
            set available [tracks $layer_name $y0 $y1 1]
        } else {
            set used [crossings $layer_name $cluster_middle $x0 $x1 0]
            set available [tracks $layer_name $x0 $x1 0]
        }
        set share [expr {$available ? 100.0 * $used / $available : 0.0}]
        lappend results [list $name $layer_name $used $available [format %.1f $share] [dict get $overflow $name]]
    }
}

set report [file join $level_dir 5_grt_regions.rpt]
set channel [open $report w]
puts $channel [format "%-10s %-10s %6s %7s %8s %9s" region layer nets tracks used_pct overflow]
foreach result $results {
    puts $channel [format "%-10s %-10s %6d %7d %8s %9d" {*}$result]
}
close $channel
set channel [open $report r]
puts [read $channel]
close $channel
set total [tcl::mathop::+ {*}[dict values $overflow]]
if {$total} {
    flow_fail "$total gcells overflow on a layer in the corridor and channels"
}
utl::report "no overflow in the corridor and channels, written to $report"
