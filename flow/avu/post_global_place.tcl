# The bank read registers are released, so that repair can size them and legalization move them a site or two.
foreach register $bank_read_registers {
    $register setPlacementStatus PLACED
}

# corridor, west column and channel spines open to repair buffers
# The spines were blocked until the clock tree, and a long-wire buffer of the placement stage's repair, placed at
# the foot of a cluster, then found no legal site within reach once the channel's pocket was full (avu-place-3).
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
    set spine [expr {[$box getDX] <= round($channel_spine_width * [$block getDbUnitsPerMicron])}]
    if {$corridor || $west_column || $spine} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != $cluster_count + 1} {
    flow_fail "expected the corridor, west column and [expr {$cluster_count - 1}] spine blockages, found $opened"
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
