set block [ord::get_db_block]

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

# spines open to clock and repair buffers, keep-out stays
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} continue
    odb::dbBlockage_destroy $blockage
}
