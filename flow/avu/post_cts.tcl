set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder delays the whole register tree by the clusters' internal latency from their views, but it
# underestimates the depth of the register tree itself, which spans the die. With its delay chains the top's
# registers were clocked about 3 ns after the clusters' own, and without them the register tree is about as deep
# as a cluster clock pin plus that latency, so the chains are taken out again.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
utl::report "removed [llength $delay_buffers] latency buffers from the register tree"

# Each cluster's clock pin moves up the macro tree onto a buffer of its own. A cluster's flops are clocked 0.7 to
# 0.9 ns after its pin, so on a leaf of the tree they were later than the top's registers that feed them, and hold
# repair put about three buffers on each of the 600 cluster inputs. Three levels up the pin is about 0.4 ns earlier.
set moved_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cluster_master} continue
    set pin [$inst findITerm clk_core]
    set upper_net [$pin getNet]
    for {set level 0} {$level < $cluster_clock_levels_up} {incr level} {
        set driver [$upper_net getFirstOutput]
        if {$driver eq "NULL"} break
        set upper_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$level < $cluster_clock_levels_up} {
        flow_fail "[$inst getName] clock pin is only $level buffers below the tree's root"
    }
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cluster_clock_buffer] [$inst getName]_clock_driver]
    $buffer setLocation $x [expr {[$box yMax] + round(($cluster_halo + 2.0) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm X] connect $net
    incr moved_pins
}

# The row branch's driver is a leaf of the register tree, and its registers, two levels further down and behind
# the operation queue's clock gates, were clocked 0.8 ns after the mean of the top's registers, against a port skew
# limit of 0.5 ns (avu-route-2). Its input moves up the tree, about 0.2 ns a level.
foreach inst [$block getInsts] {
    if {![string match clk_core_row_driver* [$inst getName]]} continue
    set pin [$inst findITerm A]
    set upper_net [$pin getNet]
    for {set level 0} {$level < $row_branch_levels_up} {incr level} {
        set driver [$upper_net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set upper_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$level < $row_branch_levels_up} {
        flow_fail "[$inst getName] is only $level tree buffers below the root"
    }
    $pin disconnect
    $pin connect $upper_net
    utl::report "moved [$inst getName] $level levels up the tree, onto [$upper_net getName]"
}

# tree buffers left without a load
set removed 1
set idle_buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr idle_buffers
        set removed 1
    }
}
utl::report "moved $moved_pins cluster clock pins $cluster_clock_levels_up levels up the tree, removed $idle_buffers idle tree buffers"

# spines open to clock and repair buffers, keep-out stays
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} continue
    odb::dbBlockage_destroy $blockage
}
