source $flow_dir/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# clusters and banks by master, index from the instance name
proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            flow_fail "cannot tell the index of [$inst getName]"
        }
        dict set found $index $inst
    }
    set expected {}
    for {set index 0} {$index < $count} {incr index} {
        lappend expected $index
    }
    if {[lsort -integer [dict keys $found]] ne $expected} {
        flow_fail "expected $master_name instances $expected, found [lsort -integer [dict keys $found]]"
    }
    return $found
}
set clusters [find_macros $cluster_master {u_cluster(\d+)} $cluster_count]
set banks [find_macros $bank_master {u_bank(\d+)} 8]

set master [[dict get $clusters 0] getMaster]
set cluster_width [expr {[$master getWidth] / double($dbu)}]
set cluster_height [expr {[$master getHeight] / double($dbu)}]
set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# standard cell area after scan replacement
# Only registers keep their unit's name after flattening, so the bank channel gets the share of the cell area
# that its units hold among the named cells.
set cell_area 0.0
set named_area 0.0
set channel_named_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^_\d+_$} $name]} continue
    set named_area [expr {$named_area + $area}]
    foreach pattern $bank_channel_units {
        if {[string match $pattern $name]} {
            set channel_named_area [expr {$channel_named_area + $area}]
            break
        }
    }
}
set channel_area [expr {$named_area > 0 ? $cell_area * $channel_named_area / $named_area : 0.0}]

# die: the smallest on the step whose core leaves the cells' area at the target utilization, once clusters, banks,
# their halos and the keep-out are taken out of it
set cluster_blocked [expr {$cluster_count * ($cluster_width + 2 * $cluster_halo) * ($cluster_height + 2 * $cluster_halo)}]
set bank_blocked [expr {8 * ($bank_width + 2 * $bank_halo) * ($bank_height + 2 * $bank_halo)}]
set needed_area [expr {$cell_area / $core_utilization + $cluster_blocked + $bank_blocked}]
set die_height [snap_up [expr {sqrt($needed_area / $aspect_ratio)}] $die_step]
while 1 {
    set die_width [snap_up [expr {$die_height * $aspect_ratio}] $die_step]
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    set keepout_core [expr {($die_width * $keepout_width_share - $core_margin_x) * ($die_height * $keepout_height_share - $core_margin_y)}]
    if {$core_width * $core_height - $keepout_core >= $needed_area} break
    set die_height [expr {$die_height + $die_step}]
}
if {$die_width * $die_height > $die_area_limit} {
    set die_height [snap_down [expr {sqrt($die_area_limit / $aspect_ratio)}] $die_step]
    set die_width [snap_down [expr {$die_area_limit / $die_height}] $die_step]
    set core_width [expr {$die_width - 2 * $core_margin_x}]
    set core_height [expr {$die_height - 2 * $core_margin_y}]
    set keepout_core [expr {($die_width * $keepout_width_share - $core_margin_x) * ($die_height * $keepout_height_share - $core_margin_y)}]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [snap_down [expr {$die_width - $core_margin_x}] $site_width]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $core_margin_y}] $row_height]}]
utl::report [format "outline: cells %.0f um2, clusters and halos %.0f um2, banks and halos %.0f um2, die %.0f x %.0f um, free %.0f um2" \
    $cell_area $cluster_blocked $bank_blocked $die_width $die_height [expr {$core_width * $core_height - $keepout_core - $cluster_blocked - $bank_blocked}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
flow_tracks

# keep-out, rounded outward to the site and row grid
set keepout_x [snap_down [expr {$die_width * (1.0 - $keepout_width_share)}] $site_width]
set keepout_y [expr {$core_y0 + [snap_down [expr {$die_height * (1.0 - $keepout_height_share) - $core_y0}] $row_height]}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]

# cluster row on the south edge, cluster 3 against the east edge of the core under the keep-out
set cluster_pitch [snap_down [expr {$cluster_width + $channel_width}] $site_width]
set cluster_top [expr {$core_y0 + $cluster_height}]
set row_width [expr {$cluster_count * $cluster_width + ($cluster_count - 1) * $channel_width + 2 * $cluster_halo}]
set width_margin [expr {$die_width - $row_width}]
set height_margin [expr {$keepout_y - $cluster_top - $corridor_minimum}]
set last_x [snap_down [expr {$core_x1 - $cluster_width}] $site_width]
set cluster_x {}
for {set index 0} {$index < $cluster_count} {incr index} {
    lappend cluster_x [expr {$last_x - ($cluster_count - 1 - $index) * $cluster_pitch}]
}
utl::report [format "cluster row: %.1f um of width and %.1f um of height to spare below the keep-out at %.2f um, corridor %.1f um" \
    $width_margin $height_margin $keepout_y [expr {$keepout_y - $cluster_top}]]
if {$width_margin < 0 || $height_margin < 0 || [lindex $cluster_x 0] - $cluster_halo < $core_x0 - 1e-6} {
    flow_fail "the cluster row, its channels and the corridor do not fit below the keep-out"
}
dict for {index inst} $clusters {
    place_macro -macro_name [$inst getName] -location [list [lindex $cluster_x $index] $core_y0] -orientation R0
    $inst setPlacementStatus FIRM
}

# bank block against the keep-out, two rows with their pin edges facing the channel
set bank_pitch [expr {$bank_width + $bank_gap}]
set block_width [expr {4 * $bank_width + 3 * $bank_gap}]
set block_x [snap_down [expr {$keepout_x - $bank_east_gap - $block_width}] $site_width]
set bank_channel [expr {max($bank_channel_minimum, $channel_area / ($bank_channel_utilization * $block_width))}]
set north_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $bank_height - $core_y0}] $row_height]}]
set south_y [expr {$core_y0 + [snap_down [expr {$north_y - $bank_channel - $bank_height - $core_y0}] $row_height]}]
set bank_channel [expr {$north_y - $south_y - $bank_height}]
set strip_height [expr {$south_y - $bank_halo - $cluster_top - $cluster_halo}]
utl::report [format "bank block: x %.2f, rows at %.2f and %.2f, channel %.2f um for %.0f um2 of cells, strip %.2f um" \
    $block_x $south_y $north_y $bank_channel $channel_area $strip_height]
if {$south_y < $keepout_y} {
    utl::report [format "bank block reaches %.2f um below the keep-out line" [expr {$keepout_y - $south_y}]]
}
# column k holds banks 2k and 2k+1, which serve the two lanes of cluster k
dict for {index inst} $banks {
    set column [expr {$index / 2}]
    set x [snap_down [expr {$block_x + $column * $bank_pitch}] $site_width]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation [dict get $bank_orientations north]
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation [dict get $bank_orientations south]
    }
    $inst setPlacementStatus FIRM
}

# keep-out: no cells and no wiring below TopMetal2
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
set blockage [odb::dbBlockage_create $block {*}$keepout_dbu]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_dbu
}

# the easternmost bank of the row whose banks stand at y (um)
proc east_bank_box {y row_name} {
    set east_bank {}
    foreach inst [dict values $::banks] {
        set box [$inst getBBox]
        if {[$box yMin] == round($y * $::dbu) && ($east_bank eq "" || [$box xMax] > [$east_bank xMax])} {
            set east_bank $box
        }
    }
    if {$east_bank eq ""} {
        flow_fail "no bank found in the $row_name row"
    }
    return $east_bank
}
set halo_dbu [expr {round($bank_halo * $dbu)}]

# east gap of the south row
if {$bank_east_gap_blocked} {
    set east_bank [east_bank_box $south_y south]
    set gap_blockage [odb::dbBlockage_create $block [expr {[$east_bank xMax] + $halo_dbu}] [expr {[$east_bank yMin] - $halo_dbu}] \
        [lindex $keepout_dbu 0] [expr {[$east_bank yMax] + $halo_dbu}]]
    $gap_blockage setSoft
}

# the column beside the north row's east bank, a pocket between the bank and the keep-out that nothing needs
# Global placement put 179 registers of the sample output's FIFO there and in the bank channel's east end, whose
# nets then crossed the south bank row through the east gap (avu-grt-64).
if {[info exists bank_north_east_blocked] && $bank_north_east_blocked} {
    set north_east [east_bank_box $north_y north]
    set pocket [odb::dbBlockage_create $block [expr {[$north_east xMax] + $halo_dbu}] [expr {[$north_east yMin] - $halo_dbu}] \
        [lindex $keepout_dbu 0] [[$block getDieArea] yMax]]
    $pocket setSoft
}

# gaps between the south row's banks
# With cells in them, a descriptor's registers stood in the first gap and across the row from the rest of its
# group, its clock leaf was routed through the next gaps up to 1,000 um east, and its clock slew reached 385 ps at
# the typical corner against 150 ps (avu-grt-32, avu-eco-15). The gaps are where the crossbar's lane buses and the
# descriptors' nets cross the row. Global placement puts no cells in them, and only buffers are legalized there.
if {[info exists bank_row_gaps_blocked] && $bank_row_gaps_blocked} {
    set south_boxes {}
    foreach inst [dict values $banks] {
        set box [$inst getBBox]
        if {[$box yMin] == round($south_y * $dbu)} {
            lappend south_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $south_boxes] != 4} {
        flow_fail "found [llength $south_boxes] banks in the south row, expected 4"
    }
    set south_boxes [lsort -integer -index 0 $south_boxes]
    set halo_dbu [expr {round($bank_halo * $dbu)}]
    for {set k 1} {$k < 4} {incr k} {
        lassign [lindex $south_boxes [expr {$k - 1}]] x0 y0 x1 y1
        set next_x0 [lindex $south_boxes $k 0]
        set gap_blockage [odb::dbBlockage_create $block [expr {$x1 + $halo_dbu}] [expr {$y0 - $halo_dbu}] \
            [expr {$next_x0 - $halo_dbu}] [expr {$y1 + $halo_dbu}]]
        $gap_blockage setSoft
    }
    utl::report "soft blockages in the 3 gaps of the south bank row"
}

# rows cut around the keep-out, each macro and its halo
proc cut_rows_around {boxes} {
    set dbu $::dbu
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set spans [list [list [$row_box xMin] [$row_box xMax]]]
        foreach box $boxes {
            lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
            if {$y1 <= [$row_box yMin] || $y0 >= [$row_box yMax]} continue
            set remaining {}
            foreach span $spans {
                lassign $span left right
                if {$x1 <= $left || $x0 >= $right} {
                    lappend remaining $span
                    continue
                }
                if {$x0 > $left} { lappend remaining [list $left $x0] }
                if {$x1 < $right} { lappend remaining [list $x1 $right] }
            }
            set spans $remaining
        }
        if {[llength $spans] == 1 && $spans eq [list [list [$row_box xMin] [$row_box xMax]]]} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set y [$row_box yMin]
        set site_step [$site getWidth]
        odb::dbRow_destroy $row
        set part 0
        foreach span $spans {
            lassign $span left right
            set left [expr {[$row_box xMin] + (($left - [$row_box xMin] + $site_step - 1) / $site_step) * $site_step}]
            set sites [expr {($right - $left) / $site_step}]
            if {$sites < 10} continue
            odb::dbRow_create $::block ${name}_$part $site $left $y $orient HORIZONTAL $sites $site_step
            incr part
        }
    }
}
# Rows also stop half a row short of the keep-out, because the followpin rail on the edge of a row that touches
# it would be cut away by the keep-out obstruction and leave that row without a rail.
set row_cuts [list [list [expr {$keepout_x - $row_height / 2}] [expr {$keepout_y - $row_height / 2}] $die_width $die_height]]
foreach inst [dict values $clusters] {
    set box [$inst getBBox]
    lappend row_cuts [list [expr {[$box xMin] / double($dbu) - $cluster_halo}] [expr {[$box yMin] / double($dbu) - $cluster_halo}] \
        [expr {[$box xMax] / double($dbu) + $cluster_halo}] [expr {[$box yMax] / double($dbu) + $cluster_halo}]]
}
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    lappend row_cuts [list [expr {[$box xMin] / double($dbu) - $bank_halo}] [expr {[$box yMin] / double($dbu) - $bank_halo}] \
        [expr {[$box xMax] / double($dbu) + $bank_halo}] [expr {[$box yMax] / double($dbu) + $bank_halo}]]
}
cut_rows_around $row_cuts

# Rows at the bottom of each channel take the cells that global placement pulls toward the south-edge pins.
# Without them those cells are legalized above the cluster row, up to 1.2 mm from where they were placed.
set site [[lindex [$block getRows] 0] getSite]
for {set channel 0} {$channel < $cluster_count - 1} {incr channel} {
    set left [expr {round(([lindex $cluster_x $channel] + $cluster_width) * $dbu)}]
    set right [expr {round([lindex $cluster_x [expr {$channel + 1}]] * $dbu)}]
    set sites [expr {($right - $left) / [$site getWidth]}]
    for {set row 0} {$row < $channel_pocket_rows} {incr row} {
        set y [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block POCKET_${channel}_$row $site $left $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# A column of rows up the middle of each channel, from the pocket to the strip, takes the clock and repeater buffers
# of the nets that run the length of the channel. Without it they lie in the halos, out of the legalizer's reach.
# The column is blocked through global placement, which otherwise fills it with port registers that the
# legalizer then cannot fit.
set spine_top [expr {$cluster_top + $cluster_halo}]
set spine_rows [expr {int(ceil(($spine_top - $core_y0) / $row_height - 1e-9))}]
set spine_sites [expr {int(round($channel_spine_width / $site_width))}]
for {set channel 0} {$channel < $cluster_count - 1} {incr channel} {
    set middle [expr {([lindex $cluster_x $channel] + $cluster_width + [lindex $cluster_x [expr {$channel + 1}]]) / 2}]
    set left [expr {round([snap_down [expr {$middle - $channel_spine_width / 2}] $site_width] * $dbu)}]
    for {set row $channel_pocket_rows} {$row < $spine_rows} {incr row} {
        set y [expr {round(($core_y0 + $row * $row_height) * $dbu)}]
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block SPINE_${channel}_$row $site $left $y $orient HORIZONTAL $spine_sites [$site getWidth]
    }
    odb::dbBlockage_create $block $left [expr {round(($core_y0 + $channel_pocket_rows * $row_height) * $dbu)}] \
        [expr {$left + $spine_sites * round($site_width * $dbu)}] [expr {round(($core_y0 + $spine_rows * $row_height) * $dbu)}]
}

# Stripes of the strip's east end are kept for buffers: global placement puts no cells in them, and legalization
# puts only buffers there, so that the buffers of the tree stage and of the repairs find sites beside their loads.
if {[info exists buffer_reserve_west] && $buffer_reserve_share > 0} {
    set reserve_step [snap_down $buffer_reserve_pitch $site_width]
    set reserve_width [snap_down [expr {$reserve_step * $buffer_reserve_share}] $site_width]
    set reserve_bottom [expr {round(($cluster_top + $cluster_halo) * $dbu)}]
    set reserve_top [expr {round(($south_y - $bank_halo) * $dbu)}]
    set reserve_count 0
    for {set x [snap_down $buffer_reserve_west $site_width]} {$x + $reserve_width <= $keepout_x} {set x [expr {$x + $reserve_step}]} {
        set reserve [odb::dbBlockage_create $block [expr {round($x * $dbu)}] $reserve_bottom \
            [expr {round(($x + $reserve_width) * $dbu)}] $reserve_top]
        $reserve setSoft
        incr reserve_count
    }
    utl::report [format "%d buffer stripes of %.2f um every %.2f um in the strip from x %.2f um" \
        $reserve_count $reserve_width $reserve_step $buffer_reserve_west]
}

# The corridor is open to global placement. Blocked, it left the strip at a uniform density of 0.88 to 0.99 at the
# area goal, and the strip's units spilled into the bank channel across the south bank row (avu-grt-72).

odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(([lindex $cluster_x 0] - $cluster_halo) * $dbu)}] [expr {round($west_column_open_height * $dbu)}]

# pins spread evenly along an edge, alternating between two layers
proc pin_line {names edge first last layers} {
    set count [llength $names]
    set step [expr {($last - $first) / max(1, $count)}]
    set index 0
    foreach name $names {
        set offset [expr {$first + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$edge eq "west"} {
            set location [list 0.42 [expr {round($offset / 0.42) * 0.42}]]
            set size {0.84 0.28}
        } else {
            set location [list [expr {round($offset / $::site_width) * $::site_width}] 0.42]
            set size {0.28 0.84}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# south edge: one interface at the bottom of each channel between clusters
dict for {channel patterns} $south_pin_groups {
    set left [expr {[lindex $cluster_x $channel] + $cluster_width + 1.0}]
    set right [expr {[lindex $cluster_x [expr {$channel + 1}]] - 1.0}]
    pin_line [ports_matching $patterns] south $left $right $south_pin_layers
}

# west edge above the cluster row: operations, then clocks, resets and test, then the register port
set west_names {}
foreach {group patterns} $west_pin_groups {
    lappend west_names {*}[ports_matching $patterns]
}
pin_line $west_names west [expr {$cluster_top + $cluster_halo}] $core_y1 $west_pin_layers
