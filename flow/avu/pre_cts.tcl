set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The gap east of the south bank row is blocked softly, so global placement leaves it free and the placement stage's
# long-wire buffers can still reach it. From here on it is blocked outright: the tree stage's repair filled the east
# strip past 80%, its legalization then put 80 to 120 gates into the gap, and the first global route overflowed there
# by 400 to 1,600 and ran nets through the keep-out (avu-grt-40 to avu-grt-43).
set die [$block getDieArea]
set keepout_x ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_x [$box xMin]
    }
}
set hardened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || $keepout_x eq "" || [$box xMax] != $keepout_x} continue
    set gap_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$gap_box
    incr hardened
}
# the pocket beside the north row's east bank ends at the keep-out too
set expected [expr {$bank_east_gap_blocked + ([info exists bank_north_east_blocked] && $bank_north_east_blocked)}]
if {$bank_east_gap_blocked && $hardened != $expected} {
    flow_fail "expected $expected soft blockages east of the bank block, found $hardened"
}

# Clock loads beside the cluster row, in the west column and the channel pockets, hang on a branch of their own.
# On the register tree they stretch its box over the whole die, so the tree's root falls into a channel between
# clusters, and registers side by side at the strip were clocked up to 0.75 ns apart through two of its detours.
set row_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cluster_master} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}

set row_loads {}
set sum_x 0.0
set low_y $row_top
set high_y 0.0
foreach pin [get_pins -of_objects [get_nets clk_core]] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) > $row_top} continue
    lappend row_loads $pin
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set low_y [expr {min($low_y, [$box yMin] / double($dbu))}]
    set high_y [expr {max($high_y, [$box yMax] / double($dbu))}]
}
if {[llength $row_loads] == 0} {
    flow_fail "no clk_core loads below the top of the cluster row at $row_top um"
}
# The driver stands halfway up the branch, where the tree builder will put the branch's own root. At the loads'
# centroid, 170 um further south, the branch was clocked 0.28 ns later and hold repair took 800 more buffers.
set count [llength $row_loads]
set location [list [expr {$sum_x / $count}] [expr {($low_y + $high_y) / 2}]]
insert_buffer -buffer_cell $cts_row_branch_cell -net clk_core -load_pins $row_loads -location $location \
    -buffer_name clk_core_row_driver -net_name clk_core_row
utl::report [format "clk_core branch for %d loads below %.2f um, driver at %.1f %.1f um" $count $row_top {*}$location]

# The repair inside global placement inserted long-wire buffers of the sample output nets, which it then left in the
# gap between the north bank row and the keep-out, 450 to 590 um outside the box of their pins. The outputs then ran
# through the north of the die and down the channel between clusters 0 and 1, about 9.5 mm for sample_out_data[30]
# (avu-eco-8). A buffer that far from its pins moves to the centre of their box, and the legalizer takes it from
# there.
proc pins_box {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set stray_limit [expr {round($stray_buffer_distance * $dbu)}]
set moved_buffers 0
foreach pass {1 2} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [pins_box $inst]
        if {$box eq ""} continue
        lassign $box x_low y_low x_high y_high
        lassign [$inst getLocation] x y
        set outside [expr {max(0, $x_low - $x, $x - $x_high) + max(0, $y_low - $y, $y - $y_high)}]
        if {$outside <= $stray_limit} continue
        $inst setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
        incr moved_buffers
    }
}
utl::report "moved $moved_buffers buffers that lay over $stray_buffer_distance um outside their pins' box"
