source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_route.odb
flow_dont_use
flow_rc
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set block [ord::get_db_block]

# The routed database is extracted in a session of its own (make), because the router stopped on non-orthogonal
# wires (DRT-1010) after an extraction in this session. Nets that the repair changes fall back to placement
# estimates. Estimates on the stored global routes stopped the repair on a net whose guides no longer reached all
# its pins (RSZ-0074).
estimate_parasitics -placement
read_extraction $level_dir/5_route.spef
flow_timing_report [file join $level_dir 5_eco_before.rpt]

# every net's pins, with their cells' masters and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc instance_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# A diode goes beside each gate that check_antennas flags. repair_antennas legalizes every cell after placing its
# diodes, and on the routed top the router then started again from over 6,000 violations (avu-eco-4), so these
# diodes are legalized with the other cells locked and routed with the repair's own nets.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set eco_diodes 0
proc antenna_gates {report_file} {
    check_antennas -report_file $report_file
    set channel [open $report_file r]
    set gates {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)\s} $line -> pin_name]} {
            dict set gates $pin_name 1
        }
    }
    close $channel
    return [dict keys $gates]
}

proc place_antenna_diodes {block gates} {
    set placed 0
    foreach pin_name $gates {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            flow_fail "antenna report names $pin_name, which is not in the block"
        }
        set gate [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        lassign [$gate getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        while {[$block findInst eco_antenna_$::eco_diodes] ne "NULL"} {
            incr ::eco_diodes
        }
        set diode [odb::dbInst_create $block $::diode_master eco_antenna_$::eco_diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$gate getNet]
        incr ::eco_diodes
        incr placed
    }
    return $placed
}

# only new and resized cells move
proc legalize_new_cells {block masters_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement 1000
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The router works from the wires of every other net, so only nets whose pins changed or moved lose theirs.
# Rerouting the whole block from its guides made setup 1.8 ns worse on avu-route-7. A net that only gained diodes
# keeps its wire and the router adds the stubs, because rerouted from its guides one such net ran 4.9 mm instead
# of 0.6 mm (avu-eco-7), and a lane's gated clock leaf 3.7 mm instead of 0.6 mm, which clocked a register 1.8 ns
# late (avu-eco-6).
proc destroy_changed_wires {block pins_before} {
    set rerouted 0
    dict for {name members} [net_pins $block] {
        if {[dict exists $pins_before $name]} {
            set others {}
            foreach member $members {
                if {![string match eco_antenna_* $member]} {
                    lappend others $member
                }
            }
            if {$others eq [dict get $pins_before $name]} continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    return $rerouted
}

set pins_before [net_pins $block]
set masters_before [instance_masters $block]

# antennas left by the first route, mended once the timing repair is done
set gates [antenna_gates $level_dir/5_eco_antennas_before.rpt]

# setup by sizing and pin swaps where the level names the moves, then hold with buffers
# A resized cell's nets lose their wires, and the reroute of one such net through the crowded strip ran 991 um
# instead of 168 um and made setup 1.5 ns worse (avu-eco-5), so no buffer is added or removed here. Sizing alone
# took the extracted route of the clean run of b0ad063 from -1.608 ns to -0.829 ns in the repair's own estimate,
# with 45 cells resized and 26 pins swapped (avu-eco-17).
global_route -start_incremental
if {[info exists eco_setup_sequence]} {
    flow_repair_setup -setup_margin $setup_margin -sequence $eco_setup_sequence -skip_gate_cloning
}

# Every register input under the hold margin gets its buffer at the register first. The generic repair tries a
# buffer behind the launching register and takes it back, and the net it tried keeps a placement estimate in place
# of its extracted wire. In avu-eco-22 that estimate put 14.9 fF on desc_write_data[18] against 8.6 fF extracted,
# read hold at u_descriptors.g_pair[8].length_code[2] as +0.060 ns instead of +0.012 ns, and the repair ended with
# no buffer (avu-hold-1).
if {[info exists eco_hold_at_capture] && $eco_hold_at_capture} {
    flow_repair_capture_hold {all_registers -data_pins} $hold_margin $scan_hold_buffer $scan_hold_rounds "" \
        $eco_hold_setup_floor
} elseif {[info exists scan_hold_at_capture] && $scan_hold_at_capture} {
    flow_repair_capture_hold {get_pins -hierarchical */SCD} $hold_margin $scan_hold_buffer $scan_hold_rounds ""
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -end_incremental -allow_congestion
global_route -start_incremental

# The diodes come after the repair, which stopped on the parasitics of their new pins (EST-0104).
set placed [place_antenna_diodes $block $gates]
utl::report "eco: placed diodes at $placed of [llength $gates] gates on nets that break the antenna rule"
legalize_new_cells $block $masters_before
set rerouted [destroy_changed_wires $block $pins_before]
utl::report "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, $rerouted nets routed again"
global_route -end_incremental -allow_congestion

set route_options [list -droute_end_iter $eco_detail_route_iterations]
detailed_route -output_drc $level_dir/5_eco_drc.rpt -output_maze $level_dir/5_eco_maze.log -verbose 1 {*}$route_options

# antennas left by the repair's own route
set antenna_rounds [expr {[info exists eco_antenna_rounds] ? $eco_antenna_rounds : $antenna_iterations}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set pins_before [net_pins $block]
    set masters_before [instance_masters $block]
    set gates [antenna_gates $level_dir/5_eco_antennas_round$round.rpt]
    if {[llength $gates] == 0} break
    global_route -start_incremental
    set placed [place_antenna_diodes $block $gates]
    if {$placed == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    legalize_new_cells $block $masters_before
    set rerouted [destroy_changed_wires $block $pins_before]
    utl::report "eco: antenna round $round placed diodes at $placed of [llength $gates] gates, $rerouted nets routed again"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $level_dir/5_eco_drc.rpt -output_maze $level_dir/5_eco_maze.log -verbose 1 {*}$route_options
}
check_antennas -report_file $level_dir/5_eco_antennas.rpt

flow_supplies
check_placement -verbose
write_db $level_dir/5_eco.odb

# timing on the new wires, once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_eco_output.spef
read_extraction $level_dir/5_eco_output.spef
flow_timing_report [file join $level_dir 5_eco_timing.rpt]
