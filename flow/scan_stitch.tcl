source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/4_place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]

proc clean_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc scan_port {name} {
    foreach bterm [$::block getBTerms] {
        if {[clean_name $bterm] eq $name} {
            return $bterm
        }
    }
    flow_fail "no port $name"
}

# A half column walked in bands of alternating direction keeps each hop short. With a window, every window then
# takes its gated flops group by group ahead of the flops on the clock's own net. Gated flops are clocked later,
# so hops from a gated flop to an ungated one keep hold, while a hop the other way needed hold buffers in nine of
# ten cases (avu-eco-24).
proc band_walk {flops north} {
    set band_height [expr {round($::scan_band_height * [[ord::get_db_block] getDefUnits])}]
    set bands [dict create]
    foreach entry $flops {
        dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$north} {
        set order [lreverse $order]
    }
    set walk {}
    set east 1
    foreach band $order {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend walk {*}$row
        set east [expr {!$east}]
    }
    return $walk
}

proc group_windows {walk root_net} {
    set ordered {}
    for {set first 0} {$first < [llength $walk]} {incr first $::scan_group_window} {
        set window [lrange $walk $first [expr {$first + $::scan_group_window - 1}]]
        set groups [dict create]
        set ungated {}
        foreach entry $window {
            set net [lindex $entry 3]
            if {$net eq $root_net} {
                lappend ungated $entry
            } else {
                dict lappend groups $net $entry
            }
        }
        foreach net [dict keys $groups] {
            lappend ordered {*}[dict get $groups $net]
        }
        lappend ordered {*}$ungated
    }
    return $ordered
}

# scan flops of each clock, still unstitched
set stitched {}
set chains {}
dict for {clock indices} $scan_chains {
    set flops {}
    set root_net [[[lindex [lmap bterm [$block getBTerms] { if {[clean_name $bterm] eq $clock} { set bterm } else continue }] 0] getNet] getName]
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        set pin [$inst findITerm SCD]
        if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
        dict set stitched [$inst getName] 1
    }
    if {[llength $flops] < [llength $indices]} {
        flow_fail "$clock has [llength $flops] scan flops for [llength $indices] chains"
    }

    # columns of equal count, each walked south along its west half and back north along its east half, so
    # that both ends of every chain lie at the north edge with the scan pins
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chain_count [llength $indices]
    set start 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set end [expr {($k + 1) * $count / $chain_count}]
        set column [lrange $flops $start [expr {$end - 1}]]
        set half [expr {[llength $column] / 2}]
        if {[info exists scan_band_height]} {
            set walk [concat [band_walk [lrange $column 0 [expr {$half - 1}]] 0] [band_walk [lrange $column $half end] 1]]
            set walk [group_windows $walk $root_net]
        } else {
            set south [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
            set north [lsort -integer -index 2 [lrange $column $half end]]
            set walk [concat $south $north]
        }
        dict set chains [lindex $indices $k] [lmap entry $walk { lindex $entry 0 }]
        set start $end
    }
}

# every scan flop must be on a chain
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    if {![dict exists $stitched [$inst getName]]} {
        flow_fail "[clean_name $inst] is clocked by no clock in scan_chains"
    }
}

# a chain must not end on a synchronizer's first stage, so the last flop that is none moves to the end
proc chain_may_end {inst} {
    foreach pattern $::scan_no_chain_end {
        if {[string match $pattern [clean_name $inst]]} {
            return 0
        }
    }
    return 1
}
dict for {index flops} $chains {
    set position [expr {[llength $flops] - 1}]
    while {$position >= 0 && ![chain_may_end [lindex $flops $position]]} {
        incr position -1
    }
    if {$position < 0} {
        flow_fail "chain $index holds only flops that must not end it"
    }
    set last [lindex $flops $position]
    dict set chains $index [concat [lreplace $flops $position $position] [list $last]]
}

# stitch: scan_in, each flop's Q into the next flop's SCD, the last Q to scan_out
dict for {index flops} $chains {
    set scan_in [scan_port "scan_in\[$index\]"]
    set net [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[clean_name $inst]_q"]
            $q connect $net
        }
    }

    # the rtl ties scan_out low, through a port buffer or straight from a tie cell
    set scan_out [scan_port "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    set driver [lindex [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq ""} {
        flow_fail "scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match *tie* $driver_master]} {
        $scan_out disconnect
        $scan_out connect $net
    } else {
        set inputs [lmap iterm [$driver_inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} {
            flow_fail "scan_out\[$index\] is driven by $driver_master, which is no buffer"
        }
        set input [lindex $inputs 0]
        set constant [$input getNet]
        $input disconnect
        $input connect $net
        if {[llength [$constant getITerms]] == 1} {
            set tie [[lindex [$constant getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $constant
        }
    }
}

# chain list
set report [file join $level_dir scan_chains.txt]
set channel [open $report w]
puts $channel [format "%-6s %-8s %s" chain position flop]
dict for {index flops} $chains {
    set position 0
    foreach inst $flops {
        puts $channel [format "%-6d %-8d %s" $index $position [clean_name $inst]]
        incr position
    }
}
close $channel
dict for {index flops} $chains {
    utl::report "chain $index: scan_in\[$index\] through [llength $flops] flops to scan_out\[$index\]"
}

write_db $level_dir/4_scan.odb
