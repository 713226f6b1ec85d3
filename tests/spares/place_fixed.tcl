set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
source $::env(SPARES_TCL)

proc flow_fail {message} {
    error $message
}

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip spares]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {200 * $dbu}] [expr {16 * $row_height}]]

# rows 0 to 15, with rows 8 and up cut by a macro from 40 to 100 um
for {set row 0} {$row < 16} {incr row} {
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    set y [expr {$row * $row_height}]
    if {$row < 8} {
        odb::dbRow_create $block row_$row $site 0 $y $orient HORIZONTAL [expr {200 * $dbu / $site_width}] $site_width
    } else {
        odb::dbRow_create $block row_${row}_0 $site 0 $y $orient HORIZONTAL [expr {40 * $dbu / $site_width}] $site_width
        odb::dbRow_create $block row_${row}_1 $site [expr {100 * $dbu}] $y $orient HORIZONTAL \
            [expr {100 * $dbu / $site_width}] $site_width
    }
}

# fixed cells: a stub cell at the end of row 8's west segment, registers on rows 6 and 7 from 40 to 140 um
set flop [$db findMaster sg13g2_dfrbpq_1]
set count 0
proc fix {master x row} {
    global block row_height count
    set inst [odb::dbInst_create $block $master fixed_[incr count]]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $x [expr {$row * $row_height}]
    $inst setPlacementStatus FIRM
}
fix $flop [expr {40 * $dbu - [$flop getWidth]}] 8
foreach row {6 7} {
    for {set x [expr {40 * $dbu}]} {$x + [$flop getWidth] <= 140 * $dbu} {incr x [$flop getWidth]} {
        fix $flop $x $row
    }
}

set group_cells {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_o21ai_1 sg13g2_a21oi_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2
    sg13g2_tielo sg13g2_tiehi}
set failures 0
set group 0
proc new_group {} {
    global block db group_cells group
    set insts {}
    foreach name $group_cells {
        lappend insts [odb::dbInst_create $block [$db findMaster $name] spare_${group}_$name]
    }
    incr group
    return $insts
}

# every cell on a row segment, on the site grid, clear of every other placed cell and near the group's centre
proc judge {name insts x y} {
    global block dbu failures
    set errors {}
    set center_x 0.0
    set center_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set center_x [expr {$center_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
        set center_y [expr {$center_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend errors "[$inst getName] not fixed"
        }
        set on_row 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == [$box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
                ([$box xMin] - [$row_box xMin]) % [[$row getSite] getWidth] == 0} {
                set on_row 1
            }
        }
        if {!$on_row} {
            lappend errors "[$inst getName] off the rows"
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ne "FIRM"} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
                [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                lappend errors "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    set spread 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $center_x,
            ([$box yMin] + [$box yMax]) / 2.0 - $center_y) / $dbu)}]
    }
    set distance [expr {hypot($center_x - $x, $center_y - $y) / $dbu}]
    if {$spread > 25.0} {
        lappend errors [format "spread %.1f um over 25 um" $spread]
    }
    if {$distance > 15.0} {
        lappend errors [format "group centre %.1f um from the seed, over 15 um" $distance]
    }
    puts [format "%s: spread %.1f um, centre %.1f um from the seed%s" $name $spread $distance \
        [expr {[llength $errors] ? ", [join $errors {, }]" : ""}]]
    if {[llength $errors]} {
        incr failures
    }
}

proc place {name insts x y} {
    global block failures
    if {[catch {spare_place_fixed $block $insts $x $y 2} message]} {
        puts "$name: stopped with '$message'"
        incr failures
        return
    }
    judge $name $insts $x $y
}

# open rows: the lines stand at the seed's own rows
set seed_x [expr {160 * $dbu}]
set seed_y [expr {round(2.5 * $row_height)}]
set insts [new_group]
place "open rows" $insts $seed_x $seed_y
set rows [lsort -integer -unique [lmap inst $insts { lindex [$inst getLocation] 1 }]]
if {$rows ne [list [expr {2 * $row_height}] [expr {3 * $row_height}]]} {
    puts "open rows: lines on rows at [join $rows {, }], expected rows 2 and 3"
    incr failures
}

# a seed just below the macro stub, over the fixed registers
set seed_x [expr {30 * $dbu}]
set seed_y [expr {round(7.5 * $row_height)}]
set insts [new_group]
place "below the stub" $insts $seed_x $seed_y

set seed_x [expr {70 * $dbu}]
set seed_y [expr {round(7.5 * $row_height)}]
set insts [new_group]
place "over the registers" $insts $seed_x $seed_y

# no room: every row segment taken
foreach segment [$block getRows] {
    set box [$segment getBBox]
    lappend ::spare_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {spare_place_fixed $block [new_group] [expr {160 * $dbu}] [expr {2 * $row_height}] 2} message]} {
    puts "full rows: stopped with '$message'"
} else {
    puts "full rows: placed with no room left"
    incr failures
}

puts [expr {$failures ? "SPARE PLACEMENT FAIL ($failures cases)" : "SPARE PLACEMENT PASS"}]
exit [expr {$failures ? 1 : 0}]
