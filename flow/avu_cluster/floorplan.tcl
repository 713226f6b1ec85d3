source $flow_dir/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# srams by master, lane by instance name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set lane 0
    foreach {pattern orient} $macro_orientations {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            dict set srams $lane $inst
        }
        incr lane
    }
}
if {[lsort [dict keys $srams]] ne {0 1}} {
    flow_fail "expected one $macro_master in each of lanes 0 and 1, found [dict size $srams]"
}
set master [[dict get $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# standard cell area after scan replacement
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}

# corridor width from lane 1's signal count
set lane1_signals 0
foreach {bus width} $lane_buses {
    incr lane1_signals $width
}
set tracks_per_um [expr {[llength $corridor_layers] / $site_width}]
set corridor_width [expr {$lane1_signals / ($corridor_track_share * $tracks_per_um)}]

# width: halo, sram, halo, corridor
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set core_width [snap_up [expr {$sram_width + 2 * $macro_halo + $corridor_width}] $site_width]

# height: cells at the target utilization of what the srams and halos leave free
set blocked_area [expr {2 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]
set free_area [expr {$cell_area / $core_utilization}]
set core_height [expr {($free_area + $blocked_area) / $core_width}]
set minimum_height [expr {2 * ($sram_height + 2 * $macro_halo) + 2 * $row_height}]
set core_height [snap_up [expr {max($core_height, $minimum_height)}] $row_height]

# a cluster taller than the top allows is widened at the same area
if {$core_height > $maximum_core_height} {
    set core_width [snap_up [expr {($free_area + $blocked_area) / $maximum_core_height}] $site_width]
    set core_height [snap_up [expr {($free_area + $blocked_area) / $core_width}] $row_height]
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
utl::report [format "outline: cells %.0f um2, srams and halos %.0f um2, corridor %.1f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $blocked_area $corridor_width $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
flow_tracks

# srams back to back across the middle, west side, lane 0 north with pins up
set middle [expr {$core_margin_y + round($core_height / 2 / $row_height) * $row_height}]
set sram_x [expr {$core_margin_x + [snap_up $macro_halo $site_width]}]
set gap [snap_up $macro_halo $row_height]
set lane0_y [expr {$middle + $gap}]
set lane1_y [expr {$middle - $gap - [snap_up $sram_height $row_height]}]
place_macro -macro_name [[dict get $srams 0] getName] -location [list $sram_x $lane0_y] -orientation [lindex $macro_orientations 1]
place_macro -macro_name [[dict get $srams 1] getName] -location [list $sram_x $lane1_y] -orientation [lindex $macro_orientations 3]
foreach lane {0 1} {
    [dict get $srams $lane] setPlacementStatus FIRM
}

# no rows under the srams or their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# north edge pins: lane 0 west, shared ports, lane 1 above the corridor
set lane_pins {0 {} 1 {}}
set shared_pins {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    set lane ""
    foreach {bus width} $lane_buses {
        if {[regexp "^${bus}\\\\?\\\[(\\d+)\\\\?\\\]\$" $bterm -> bit]} {
            set lane [expr {$bit / $width}]
        }
    }
    if {$lane eq ""} {
        lappend shared_pins $bterm
    } else {
        dict lappend lane_pins $lane $bterm
    }
}
proc bus_order {names} {
    set ranked {}
    foreach name $names {
        regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> bus bit
        lappend ranked [list [lsearch [dict keys $::lane_buses] $bus] $bit $name]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
}
proc pin_row {names first last} {
    set count [llength $names]
    set step [expr {($last - $first) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        set x [expr {round(($first + $index * $step) / $::site_width) * $::site_width}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x [expr {$::die_height - 0.42}]] -pin_size {0.28 0.84}
        incr index
    }
}
set shared_pitch 2.88
set core_east [expr {$core_margin_x + $core_width}]
set corridor_west [expr {$core_east - $corridor_width}]
set shared_west [expr {$corridor_west - $shared_pitch * [llength $shared_pins]}]
pin_row [bus_order [dict get $lane_pins 1]] $corridor_west [expr {$core_east - $site_width}]
pin_row $shared_pins $shared_west [expr {$corridor_west - $shared_pitch}]
pin_row [bus_order [dict get $lane_pins 0]] [expr {$core_margin_x + $site_width}] [expr {$shared_west - $shared_pitch}]
