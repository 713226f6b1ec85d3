# The cluster abstract has no antenna values, so check_antennas sees neither the gates behind a cluster input nor
# the drivers behind a cluster output. A diode is placed beside every cluster input and beside every gate that a
# cluster output drives, and the router is left to repair the rest.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc place_pin_diode {block diode target name require_shape} {
    lassign [$target getAvgXY] found x y
    if {!$found} {
        if {$require_shape} {
            flow_fail "pin [[$target getInst] getName]/[[$target getMTerm] getName] has no shape"
        }
        lassign [[$target getInst] getLocation] x y
    }
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$target getNet]
}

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
            place_pin_diode $block $diode $target cluster_antenna_$diodes 0
            incr diodes
        }
    }
}
utl::report "placed $diodes diodes at cluster pins and the gates they drive"

# The per-layer antenna check found 2 gates of bank 0 at a cumulative ratio of 204.5 on avu-eco-19, behind A_DIN[19],
# a net that runs to three banks and carries a Metal3 ratio of 134 before a diode joins it. The SRAM's LEF has no
# antenna values, so neither the router nor check_antennas sees those gates. Every bank input on a net with a
# logic driver therefore gets a diode beside its pin, as the cluster does at its SRAMs. Pins held by a tie cell are
# left out (their nets end at the bank), and so is the clock pin, since the tree is built by now.
set bank_diodes 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        place_pin_diode $block $diode $iterm bank_antenna_$bank_diodes 1
        incr bank_diodes
    }
}
utl::report "placed $bank_diodes diodes beside bank inputs"

# clock drivers over the fanout limit
# The diodes are legalized with the level's reach: with the default 240 um, 24 cells of the full corridor beside
# cluster 3 found no site (avu-eco-27).
flow_split_clock_drivers 8
flow_supplies
flow_legalize

# Over a bank the SRAM leaves only 0.26 um between its Metal4 stripes and supply pins, so no Metal4 track is free
# there. The global router counted the tracks between them, and the detailed router then shorted the crossings to
# the stripes (avu-route-1). With the global router's tracks taken away alone, the detailed router still ran 66
# Metal4 shorts and 18 Via4 spacing misses over the banks (avu-route-2), so Metal4 is blocked over every bank.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    set box [$bank getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TopMetal1 wires are 1.64 um wide at 1.64 um spacing, and the platform's 2.28 um pitch puts neighbouring tracks
# too close for both to be used. The detailed router left 35 TopMetal1 spacing violations over the banks on those
# tracks (avu-route-4), so the layer gets tracks at its legal pitch.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [$block findTrackGrid $topmetal1]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Nets with pins on both sides of the south bank row are routed first, after the clock nets, so that they cross it
# on the shortest way, on TopMetal1 over the banks or through the nearest gap.
set south_bottom ""
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    set box [$bank getBBox]
    if {$south_bottom eq "" || [$box yMin] < $south_bottom} {
        set south_bottom [$box yMin]
        set south_top [$box yMax]
    }
}
set route_first_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set below 0
    set above 0
    set heights {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        lappend heights [[$bterm getBBox] yMin]
    }
    foreach y $heights {
        if {$y < $south_bottom} {
            set below 1
        } elseif {$y > $south_top} {
            set above 1
        }
    }
    if {$below && $above} {
        dict set route_first_nets [$net getName] 1
    }
}
utl::report "[dict size $route_first_nets] nets cross the south bank row"
