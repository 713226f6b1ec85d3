# The top's wires to a cluster pin, and the router's own diodes, can join a net's diode only on a higher metal than
# the one that charges a gate, which the top's per-layer antenna check finds and the router's check does not
# (avu-eco-11). Every gate on an input pin's net and every SRAM input therefore gets a diode beside it before
# routing, so that the diode is joined on the lowest metals whatever is routed above.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set gates {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gates $iterm
        }
    }
}
set input_gates [llength $gates]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $macro_master} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend gates $iterm
        }
    }
}
set diodes 0
foreach gate $gates {
    lassign [$gate getAvgXY] found x y
    if {!$found} {
        lassign [[$gate getInst] getLocation] x y
    }
    set inst [odb::dbInst_create $block $diode input_antenna_$diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$gate getNet]
    incr diodes
}
utl::report "placed $diodes diodes, $input_gates beside gates of input pins and [expr {$diodes - $input_gates}] beside SRAM inputs"
flow_supplies
detailed_placement
