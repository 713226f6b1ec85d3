# The cluster abstract has no antenna values, so check_antennas sees neither the gates behind a cluster input nor
# the drivers behind a cluster output. A diode is placed beside every cluster input and beside every gate that a
# cluster output drives, and the router is left to repair the rest.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach cluster [$block getInsts] {
    if {[[$cluster getMaster] getName] ne $cluster_master} continue
    foreach iterm [$cluster getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} {
                lassign [[$target getInst] getLocation] x y
            }
            set inst [odb::dbInst_create $block $diode cluster_antenna_$diodes]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            incr diodes
        }
    }
}
utl::report "placed $diodes diodes at cluster pins and the gates they drive"
flow_supplies
detailed_placement

# Over a bank the SRAM obstructs Metal4 in stripes 2.3 um wide every 5.6 um. The global router counted the
# tracks between them, and the detailed router then shorted the crossings to the stripes (avu-route-1).
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    set box [$bank getBBox]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double([$block getDbUnitsPerMicron])} }]
    set_global_routing_region_adjustment $area -layer Metal4 -adjustment 1.0
}
