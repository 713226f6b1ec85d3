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
