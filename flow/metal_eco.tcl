source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/6_start.odb
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# every signal net's wire as a list of its path points, layers and vias
set decoder [odb::dbWireDecoder]
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder $::decoder
    $decoder begin $wire
    set shape {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_TECH_VIA {
                lappend shape via [[$decoder getTechVia] getName] [$decoder getPoint]
            } $odb::dbWireDecoder_VIA {
                lappend shape via [[$decoder getVia] getName] [$decoder getPoint]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                lappend shape [$decoder getPoint]
            } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
            } default {
                lappend shape $opcode [[$decoder getLayer] getName]
            }
    }
    return $shape
}

proc wire_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set shapes [$net getName] [wire_shape $net]
    }
    return $shapes
}

set shapes_before [wire_shapes $block]

source $flow_dir/metal_edits.tcl

global_route -start_incremental
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : {}}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : {}}]
foreach change $changes {
    source $change
}
if {$revision ne ""} {
    eco_revision $revision
}
if {![dict size $changed_nets]} {
    flow_fail "eco: no connection changed"
}
dict for {name -} $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion

set route_options {}
if {[info exists eco_detail_route_iterations]} {
    lappend route_options -droute_end_iter $eco_detail_route_iterations
}
detailed_route -output_drc $level_dir/6_eco_drc.rpt -output_maze $level_dir/6_eco_maze.log -verbose 1 {*}$route_options
set antennas [check_antennas -report_file $level_dir/6_eco_antennas.rpt]

# router violations, antennas and wires that the change was not meant to move
# The router moves a few neighbours of the new wires to clear its own violations, which stays a metal-only
# change. A net rerouted farther from every changed net than the reach shows wires lost elsewhere, and fails.
set reroute_reach $::env(ECO_REROUTE_REACH)
proc drc_count {report} {
    if {![file exists $report]} {
        flow_fail "eco: no router report $report"
    }
    set channel [open $report r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc shape_box {shape} {
    set box {1e30 1e30 -1e30 -1e30}
    foreach item $shape {
        if {[llength $item] != 2} continue
        lassign $item x y
        lassign $box x_min y_min x_max y_max
        set box [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
    }
    return $box
}

proc box_distance {first second} {
    lassign $first x_min y_min x_max y_max
    lassign $second other_x_min other_y_min other_x_max other_y_max
    set dx [expr {max(0, max($x_min, $other_x_min) - min($x_max, $other_x_max))}]
    set dy [expr {max(0, max($y_min, $other_y_min) - min($y_max, $other_y_max))}]
    return [expr {max($dx, $dy)}]
}

set violations [drc_count $level_dir/6_eco_drc.rpt]
set shapes_after [wire_shapes $block]
set changed_boxes {}
dict for {name -} $changed_nets {
    set shape [dict get $shapes_after $name]
    if {[dict exists $shapes_before $name]} {
        lappend shape {*}[dict get $shapes_before $name]
    }
    lappend changed_boxes [shape_box $shape]
}
set moved {}
set unrouted {}
set farthest 0.0
dict for {name shape} $shapes_after {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength $shape]} {
        lappend unrouted $name
    }
    if {[dict exists $changed_nets $name]} continue
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $shape} continue
    set box [shape_box $shape]
    set distance [expr {min(1e30, [tcl::mathfunc::min {*}[lmap changed $changed_boxes { box_distance $box $changed }]])}]
    set distance [expr {$distance / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    lappend moved [format "%s (%.1f um)" $name $distance]
}

set report $level_dir/6_eco.rpt
set channel [open $report w]
puts $channel "start [file normalize $level_dir/6_start.odb]"
puts $channel "changes $changes"
puts $channel "revision $revision"
puts $channel "nets changed [dict size $changed_nets]: [lsort [dict keys $changed_nets]]"
puts $channel "other nets rerouted [llength $moved], farthest [format %.1f $farthest] um from a changed net, limit $reroute_reach um: [lsort $moved]"
puts $channel "nets without wires [llength $unrouted]: [lrange $unrouted 0 9]"
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
set failed [expr {$farthest > $reroute_reach || [llength $unrouted] || $violations || $antennas}]
puts $channel [expr {$failed ? "ECO FAIL" : "ECO PASS"}]
close $channel
if {$failed} {
    flow_fail "eco: [llength $moved] other nets rerouted up to [format %.1f $farthest] um away, [llength $unrouted] unrouted, $violations violations, $antennas antenna violations; see $report"
}

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# parasitics for flat timing, one file a corner, as the final stage writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typ fast} {
    write_spef $level_dir/6_final_$corner.spef
}
