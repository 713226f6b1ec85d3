set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
