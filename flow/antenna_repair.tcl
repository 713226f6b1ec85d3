source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

read_db $level_dir/5_eco.odb
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gate pins behind the strict check's list
set channel [open $::env(ANTENNA_GATES) r]
set gate_lines [split [read $channel] \n]
close $channel
set gates {}
foreach line $gate_lines {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 6} {
        flow_fail "unparsed line in $::env(ANTENNA_GATES): $line"
    }
    lassign $line master pin x y ratio layer
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "[llength $found] instances of $master hold the gate at ($x, $y)"
    }
    set gate [[lindex $found 0] findITerm $pin]
    if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
        flow_fail "no net on $pin of [[lindex $found 0] getName]"
    }
    set name [[lindex $found 0] getName]/$pin
    utl::report "antenna: gate at ($x, $y), $ratio on $layer, is $name on [[$gate getNet] getName]"
    dict set gates $name $gate
}

# one diode beside each gate pin, with the other cells locked
# The incremental global route starts ahead of the new cells, so that it sees their pins.
if {[dict size $gates]} {
    global_route -start_incremental
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set diodes {}
set index 0
dict for {name gate} $gates {
    while {[$block findInst strict_antenna_$index] ne "NULL"} {
        incr index
    }
    lassign [$gate getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master strict_antenna_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$gate getNet]
    dict set diodes $name $diode
}
if {[dict size $diodes]} {
    detailed_placement -max_displacement 20
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The diode must join its gate on Metal1 or Metal2, because the strict check counts a diode on each layer only from
# the connectivity of that layer up. A diode that legalization put further away fails the stage.
set diode_reach 10.0
dict for {name diode} $diodes {
    lassign [[dict get $gates $name] getAvgXY] found gate_x gate_y
    lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
    set distance [expr {(abs($gate_x - $diode_x) + abs($gate_y - $diode_y)) / double($dbu)}]
    utl::report "antenna: [$diode getName] at [format %.2f $distance] um from $name"
    if {$distance > $diode_reach} {
        flow_fail "no site for a diode within $diode_reach um of $name"
    }
}

# only the nets that gained a diode are routed again
if {[dict size $diodes]} {
    dict for {name gate} $gates {
        set wire [[$gate getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion

    detailed_route -output_drc $level_dir/5_antenna_drc.rpt -output_maze $level_dir/5_antenna_maze.log -verbose 1 \
        -droute_end_iter $eco_detail_route_iterations
    set channel [open $level_dir/5_antenna_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    utl::report "antenna: [dict size $diodes] diodes placed, $violations router violations left"
}
check_antennas -report_file $level_dir/5_antenna_antennas.rpt

flow_supplies
check_placement -verbose
write_db $level_dir/5_antenna.odb
