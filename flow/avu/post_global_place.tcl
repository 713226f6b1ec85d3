# corridor and west column open to repair buffers, spines stay blocked until the clock tree
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set opened 0
set keepout NULL
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
    set corridor [expr {[$box xMax] == [$die xMax] && [$box yMax] < [$die yMax]}]
    set west_column [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}]
    if {$corridor || $west_column} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != 2} {
    flow_fail "expected the corridor and west column blockages, found $opened"
}

# Global placement can leave a cell pulled toward cluster 3 inside the keep-out, out of the legalizer's reach.
# Such cells move to the keep-out's west edge at the same height.
if {$keepout eq "NULL"} {
    flow_fail "no keep-out blockage in the north-east corner"
}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$keepout xMin] || [$box yMax] <= [$keepout yMin]} continue
    $inst setLocation [expr {[$keepout xMin] - [$box getDX] - [$block getDbUnitsPerMicron]}] [$box yMin]
    incr moved
}
utl::report "moved $moved cells out of the keep-out"
