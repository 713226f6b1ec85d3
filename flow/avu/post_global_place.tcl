# The bank read registers are released, so that repair can size them and legalization move them a site or two.
foreach register $bank_read_registers {
    $register setPlacementStatus PLACED
}

# west column and channel spines open to repair buffers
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
    set west_column [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}]
    set spine [expr {![$blockage isSoft] && [$box getDX] <= round($channel_spine_width * [$block getDbUnitsPerMicron])}]
    if {$west_column || $spine} {
        odb::dbBlockage_destroy $blockage
        incr opened
    }
}
if {$opened != $cluster_count} {
    flow_fail "expected the west column and [expr {$cluster_count - 1}] spine blockages, found $opened"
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

# Tie cells were shared before placement by the tied pins' names, and global placement left 148 of their nets over
# 200 um and the longest at 1.8 mm, some across the south bank row (e50). The pins are regrouped here by location,
# by halving each set along its longer side until a group fits the fanout, and each tie cell moves to its group.
# Ties that hold macro pins keep their groups, since the name order keeps each group on one bank's pin edge.
# Regrouped by location, bank 3's A_BM pins shared ties with cells up to 600 um away and reached a slew of 1.73 ns
# against the SRAM's 0.595 ns (e51).
proc tie_groups {pins fanout} {
    if {[llength $pins] <= $fanout} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set groups [expr {([llength $pins] + $fanout - 1) / $fanout}]
    set split [expr {$fanout * (($groups + 1) / 2)}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$split - 1}]] $fanout] [tie_groups [lrange $sorted $split end] $fanout]]
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set ties {}
set tied_pins {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm L_HI] getNet]
    if {[llength [$net getBTerms]]} continue
    set on_macro 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set on_macro 1
        }
    }
    if {$on_macro} continue
    lappend ties [list [$inst getName] $inst $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend tied_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
    }
}
set tie_groups [tie_groups [lsort -index 0 $tied_pins] $tie_high_fanout]
if {[llength $tie_groups] > [llength $ties]} {
    flow_fail "[llength $tie_groups] tie groups for [llength $ties] tie cells"
}
set ties [lsort -dictionary -index 0 $ties]
foreach pin $tied_pins {
    [lindex $pin 3] disconnect
}
foreach group $tie_groups tie [lrange $ties 0 [expr {[llength $tie_groups] - 1}]] {
    lassign $tie name inst net
    set x 0
    set y 0
    foreach pin $group {
        [lindex $pin 3] connect $net
        set x [expr {$x + [lindex $pin 1]}]
        set y [expr {$y + [lindex $pin 2]}]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}
foreach tie [lrange $ties [llength $tie_groups] end] {
    lassign $tie name inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
utl::report "[llength $tied_pins] tied-high pins regrouped by location onto [llength $tie_groups] tie cells"
