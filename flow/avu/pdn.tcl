flow_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pitch divides the cluster pitch, so that a VDD and VSS pair runs down the middle of every channel and
# joins the straps above the cluster row to those crossing the clusters.
set strap_width 2.2
set strap_spacing 2.0
set cluster_step [expr {[lindex $cluster_x 1] - [lindex $cluster_x 0]}]
set strap_pitch [expr {round(100.0 * $cluster_step / round($cluster_step / 50.0)) / 100.0}]
set channel_middle [expr {[lindex $cluster_x 0] + $cluster_width + $channel_width / 2}]
set strap_offset [expr {fmod($channel_middle - $strap_width - $strap_spacing / 2 - $core_x0, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 100.0) / 100.0}]

# rows, top straps and the die-edge straps that feed them
# TopMetal2 straps are 10 um wide, so each VDD and VSS pair keeps 6 um apart to stay clear of the 5 um wide-metal spacing rule.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 6.0 -pitch 52.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks: metal5 straps across their metal4 supply pins
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# clusters: vias from the top straps onto their TopMetal1 supply pins
define_pdn_grid -name cluster -macro -cells $cluster_master -voltage_domains CORE -halo 2.0
add_pdn_connect -grid cluster -layers {TopMetal1 TopMetal2}

# The cluster abstract may not obstruct TopMetal1, where its supply pins are. Each cluster is
# obstructed on TopMetal1 while pdngen runs, so that the top's TopMetal1 straps stop short of the cluster pins.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set guards {}
foreach inst [dict values $clusters] {
    set box [$inst getBBox]
    set margin [expr {round(2.0 * $dbu)}]
    lappend guards [odb::dbObstruction_create $block $topmetal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
pdngen
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}

# supply pins at both ends of every TopMetal2 strap, where the SoC grid meets them
set supply_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set die [$block getDieArea]
set pin_length [expr {round(10.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $supply_layer $x0 [$wire yMin] $x1 [$wire yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
}
