# Each bank's read registers stand in the rows next to its data outputs, fixed through global placement, so that
# no A_DOUT net runs farther than the halo. Placed freely, bank 7's A_DOUT[5] reached 65.41 fF against the SRAM's own
# limit of 64 fF at the slow corner (avu-eco-11), and electrical repair after routing did not bring it back.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($bank_halo * $units)}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set bank_read_registers {}

foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    set box [$bank getBBox]

    # the rows nearest the pin edge, outside the halo
    set candidates {}
    if {[$bank getOrient] eq "R0"} {
        set pin_edge [$box yMin]
        foreach entry [lreverse $rows] {
            lassign $entry y row
            if {[[$row getBBox] xMin] > [$box xMin] || [[$row getBBox] xMax] < [$box xMax]} continue
            if {$y + $row_height <= $pin_edge - $halo} {
                lappend candidates $row
            }
        }
    } else {
        set pin_edge [$box yMax]
        foreach entry $rows {
            lassign $entry y row
            if {[[$row getBBox] xMin] > [$box xMin] || [[$row getBBox] xMax] < [$box xMax]} continue
            if {$y >= $pin_edge + $halo} {
                lappend candidates $row
            }
        }
    }
    set candidates [lrange $candidates 0 [expr {$bank_read_register_rows - 1}]]

    # registers in pin order, each in the candidate row that leaves it nearest its pin
    set registers {}
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            flow_fail "[$bank getName]/[[$iterm getMTerm] getName] does not drive exactly one register"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend registers [list $pin_x [[lindex $loads 0] getInst]]
    }
    set row_ends [lmap row $candidates { [$row getBBox] xMin }]
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x register
        set width [[$register getMaster] getWidth]
        set best ""
        foreach row $candidates row_end $row_ends index [lsearch -all $candidates *] {
            set origin [[$row getBBox] xMin]
            set x [expr {max($pin_x - $width / 2, $row_end)}]
            set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width > [[$row getBBox] xMax]} continue
            if {$best eq "" || abs($x - $pin_x) < abs([lindex $best 1] - $pin_x)} {
                set best [list $index $x $row]
            }
        }
        if {$best eq ""} {
            flow_fail "no row beside [$bank getName] has room for [$register getName]"
        }
        lassign $best index x row
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        lset row_ends $index [expr {$x + $width}]
        lappend bank_read_registers $register
    }
}
utl::report "fixed [llength $bank_read_registers] bank read registers beside their data outputs"

# Each crossbar lane's output registers are fixed through global placement in the middle rows of the bank channel,
# the lanes spread evenly along the bank block, so that each lane's data cross the south bank row near its own
# column and the strip is left to the units that connect only below the row.
if {[info exists crossbar_register_pattern]} {
    set south_top ""
    set north_bottom ""
    set block_west ""
    set block_east ""
    foreach bank [$block getInsts] {
        if {[[$bank getMaster] getName] ne $bank_master} continue
        set box [$bank getBBox]
        if {$block_west eq "" || [$box xMin] < $block_west} { set block_west [$box xMin] }
        if {$block_east eq "" || [$box xMax] > $block_east} { set block_east [$box xMax] }
        if {[$bank getOrient] eq "R0"} {
            if {$north_bottom eq "" || [$box yMin] < $north_bottom} { set north_bottom [$box yMin] }
        } else {
            if {$south_top eq "" || [$box yMax] > $south_top} { set south_top [$box yMax] }
        }
    }
    if {$south_top eq "" || $north_bottom eq "" || $north_bottom <= $south_top} {
        flow_fail "no bank channel found between the two bank rows"
    }
    set channel_rows {}
    foreach entry $rows {
        lassign $entry y row
        if {$y < $south_top + $halo || $y + $row_height > $north_bottom - $halo} continue
        if {[[$row getBBox] xMin] > $block_west || [[$row getBBox] xMax] < $block_east} continue
        lappend channel_rows $row
    }
    set first [expr {(([llength $channel_rows] - $crossbar_register_rows) / 2)}]
    set register_rows [lrange $channel_rows $first [expr {$first + $crossbar_register_rows - 1}]]
    if {[llength $register_rows] != $crossbar_register_rows || $first < $bank_read_register_rows} {
        flow_fail "the bank channel has [llength $channel_rows] rows, too few for $crossbar_register_rows crossbar register rows"
    }
    set lanes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp $crossbar_register_pattern [$inst getName] -> lane bit]} continue
        dict lappend lanes $lane [list $bit $inst]
    }
    if {[dict size $lanes] != $crossbar_lanes} {
        flow_fail "found [dict size $lanes] crossbar lanes by $crossbar_register_pattern, expected $crossbar_lanes"
    }
    set lane_span [expr {($block_east - $block_west) / double($crossbar_lanes)}]
    set crossbar_registers {}
    foreach lane [lsort -integer [dict keys $lanes]] {
        set registers [lsort -integer -index 0 [dict get $lanes $lane]]
        set columns [expr {([llength $registers] + $crossbar_register_rows - 1) / $crossbar_register_rows}]
        set width [[[lindex $registers 0 1] getMaster] getWidth]
        set pitch [expr {int(ceil($width / $crossbar_register_density / $site_width)) * $site_width}]
        set left [expr {round($block_west + ($lane + 0.5) * $lane_span - $columns * $pitch / 2.0)}]
        foreach entry $registers index [lsearch -all $registers *] {
            set register [lindex $entry 1]
            set row [lindex $register_rows [expr {$index % $crossbar_register_rows}]]
            set origin [[$row getBBox] xMin]
            set x [expr {$left + ($index / $crossbar_register_rows) * $pitch}]
            set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus FIRM
            lappend crossbar_registers $register
        }
    }
    utl::report "fixed [llength $crossbar_registers] crossbar registers in the bank channel, [dict size $lanes] lanes"
}
