set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# corners, or the one named by CORNER
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib MACRO_LIBS_SLOW}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib MACRO_LIBS_TYP}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib MACRO_LIBS_FAST}
}
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_libs $corner] cell_lib macro_variable
    read_liberty -corner $corner $platform_dir/lib/$cell_lib
    foreach lib $::env($macro_variable) {
        read_liberty -corner $corner $lib
    }
}

source $flow_dir/checks.tcl

set channel [open $::env(DONT_USE) r]
set dont_use_cells [split [string trim [read $channel]] \n]
close $channel

proc flow_dont_use {} {
    set_dont_use $::dont_use_cells
}

# rc from the platform's correlation
proc flow_rc {} {
    source $::platform_dir/setRC.tcl
    if {![info exists ::layer_rc]} return

    # a level's own layer values, with the capacitance scaled for each corner as the sign-off extraction scales it
    foreach corner $::corners {
        set scale [expr {[dict exists $::corner_capacitance_scale $corner] ? [dict get $::corner_capacitance_scale $corner] : 1.0}]
        dict for {layer values} $::layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# the platform's tracks miss the cell grid on the lower layers, so these follow the site pitch and row height
proc flow_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc flow_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}

    # global_connect skips cells marked do-not-touch (spares and revision ties), so the mark is lifted around it
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# The tree builder leaves some roots driving 16 branch buffers. Each gets a twin of the same cell on the same input,
# which takes the loads east of their median, so that both halves keep the root's delay.
proc flow_split_clock_drivers {fanout_limit} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1 || [llength $loads] <= $fanout_limit} continue
        set driver [[lindex $drivers 0] getInst]
        set input_net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
                set input_pin [[$iterm getMTerm] getName]
            }
        }
        set output_pin [[[lindex $drivers 0] getMTerm] getName]
        set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [$iterm getAvgXY] 1] }]]
        set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_east]
        $twin setLocation {*}[$driver getLocation]
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block [$net getName]_east]
        $twin_net setSigType CLOCK
        [$twin findITerm $input_pin] connect $input_net
        [$twin findITerm $output_pin] connect $twin_net
        foreach entry [lrange $ordered [expr {[llength $ordered] / 2}] end] {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        utl::report "split [$net getName]: [llength $loads] loads, half to [$twin getName]"
    }
}

# Setup repair, and the setup slack that the flow reports, hold the level's test ports at their functional values
# where its settings name them, and hold repair leaves them free for the shift paths.
proc flow_functional_case {} {
    if {![info exists ::setup_case_analysis]} return
    dict for {port value} $::setup_case_analysis {
        set_case_analysis $value [get_ports $port]
    }
}

proc flow_free_case {} {
    if {![info exists ::setup_case_analysis]} return
    unset_case_analysis [get_ports [dict keys $::setup_case_analysis]]
}

# Legalization of the tree stage, first within the level's reach where it sets one. The cells that find no site
# within it, such as long-wire buffers over a macro, are then legalized with the default reach.
proc flow_legalize {} {
    if {[info exists ::legalize_max_displacement]} {
        if {![catch {detailed_placement -max_displacement $::legalize_max_displacement} message]} {
            return
        }
        utl::report "legalization within $::legalize_max_displacement um failed ($message), the rest with the default reach"
    }
    detailed_placement
}

proc flow_repair_setup {args} {
    flow_functional_case
    repair_timing -setup {*}$args
    if {[info exists ::repair_buffer_series]} {
        flow_remove_buffer_series $::repair_buffer_series
    }
    flow_free_case
}

# The resizer's buffering can leave a series of single-load buffers on a path and then fail on it. A series of at
# least MIN_LENGTH buffers of its own (rebuffer*), each driving the next alone, is removed.
proc flow_remove_buffer_series {min_length} {
    set block [ord::get_db_block]
    set next {}
    set has_previous {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} continue
        dict set next $name [[lindex $loads 0] getName]
        dict set has_previous [[lindex $loads 0] getName] 1
    }
    set names {}
    set series 0
    foreach name [dict keys $next] {
        if {[dict exists $has_previous $name]} continue
        set members [list $name]
        while {[dict exists $next [lindex $members end]]} {
            lappend members [dict get $next [lindex $members end]]
        }
        if {[llength $members] >= $min_length} {
            lappend names {*}$members
            incr series
        }
    }
    utl::report "buffer series of $min_length or more: $series, [llength $names] buffers removed"
    # remove_buffers without an argument would remove every buffer, the clock tree's too
    # On global routes the merged nets keep the routes of both halves, and the next parasitic estimate stopped on
    # their disconnected segments (GRT-0267, avu-grt-72), so they are routed again at once.
    if {[llength $names] > 0} {
        if {[info exists ::flow_global_routes] && $::flow_global_routes} {
            global_route -start_incremental
            remove_buffers {*}$names
            global_route -end_incremental -allow_congestion
        } else {
            remove_buffers {*}$names
        }
    }
}


# Hold at a register input, repaired at the capturing register with buffers that drive that pin alone. Scan hops
# take it at every stage. The resizer's hold repair puts its buffers behind the first driver of a path that has spare setup slack at the
# tree stage, and on a hop from a register whose output also feeds logic that is in front of the functional loads:
# in the clean run of b0ad063, eight buffers stood between u_sample_in.engine_state[5] and its select tree, and
# setup after global route read -3.895 ns there. A level turns this on with scan_hold_at_capture in its settings.
# Each round adds one buffer before every pin that PINS returns and that is still under the margin at any corner;
# the generic hold repair that follows sees only what is left. PARASITICS names the estimate to refresh between
# rounds, or is empty where the repair itself estimates the nets that it changes (on an extracted database). Pins
# whose setup slack in the functional mode is under SETUP_FLOOR are left to the generic repair.
proc flow_repair_capture_hold {pins margin buffer_cell max_rounds parasitics {setup_floor ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set capture_pins [{*}$pins]
    if {![llength $capture_pins]} {
        flow_fail "capture hold repair: no pin found by $pins"
    }
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set short {}
        set worst 1e30
        foreach pin $capture_pins {
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack]} {
                flow_fail "capture hold repair: no hold slack at [get_full_name $pin] ($slack)"
            }
            if {$slack < $margin} {
                lappend short $pin
                set worst [expr {min($worst, $slack)}]
            }
        }
        set tight {}
        if {$setup_floor ne "" && [llength $short]} {
            flow_functional_case
            foreach pin $short {
                if {[get_property $pin slack_max] < $setup_floor} {
                    lappend tight $pin
                }
            }
            flow_free_case
        }
        set line "capture hold repair round $round: [llength $short] pins under $margin ns, worst [format %.3f $worst]"
        if {[llength $tight]} {
            append line ", [llength $tight] of them left with under $setup_floor ns of setup slack"
            set short [lmap pin $short { expr {$pin in $tight ? [continue] : $pin} }]
        }
        utl::report $line
        if {![llength $short]} break
        if {$round == $max_rounds} {
            utl::report "capture hold repair: [llength $short] pins left to the generic hold repair"
            break
        }
        foreach pin $short {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} {
                flow_fail "capture hold repair: no database pin for [get_full_name $pin]"
            }
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scan_hold_$added -net_name scan_hold_net_$added
            incr added
        }
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        # the pins now hang on the new nets, so they are looked up again
        set capture_pins [{*}$pins]
    }
    utl::report "capture hold repair: added $added buffers"
    return $added
}

# parasitics of the routed wires, with each corner's capacitance scaled as the sign-off extraction scales it
proc read_extraction {spef_file} {
    set channel [open $spef_file r]
    set extracted [read $channel]
    close $channel
    foreach corner $::corners {
        set scale 1.0
        if {[info exists ::corner_capacitance_scale] && [dict exists $::corner_capacitance_scale $corner]} {
            set scale [dict get $::corner_capacitance_scale $corner]
        }
        if {[regsub {\*C_UNIT 1 PF} $extracted "*C_UNIT $scale PF" scaled] != 1} {
            flow_fail "no capacitance unit of 1 PF in $spef_file"
        }
        set corner_file [file rootname $spef_file]_$corner.spef
        set channel [open $corner_file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $corner_file
    }
}
