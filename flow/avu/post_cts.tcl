set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net a number of buffers further up the tree, or NULL
proc tree_net_above {net levels driver_pattern} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $driver_pattern [[$driver getInst] getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# an input pin moves onto the tree net a number of buffers further up
proc move_up_tree {inst pin_name levels} {
    set pin [$inst findITerm $pin_name]
    set upper_net [tree_net_above [$pin getNet] $levels clkbuf_*]
    if {$upper_net eq "NULL"} {
        flow_fail "[$inst getName] is fewer than $levels tree buffers below the root"
    }
    $pin disconnect
    $pin connect $upper_net
    utl::report "moved [$inst getName]/$pin_name $levels levels up the tree, onto [$upper_net getName]"
}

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
    set upper_net [tree_net_above [$pin getNet] $cluster_clock_levels_up *]
    if {$upper_net eq "NULL"} {
        flow_fail "[$inst getName] clock pin is fewer than $cluster_clock_levels_up buffers below the tree's root"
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
    if {[string match clk_core_row_driver* [$inst getName]]} {
        move_up_tree $inst A $row_branch_levels_up
    }
}

# The table port's registers sit behind the table loader's beat gate on a leaf of the tree, and were clocked
# 0.57 ns after the mean of the top's port registers (avu-eco-8), against a port skew limit of 0.5 ns. The gate's
# clock input moves up the tree, about 0.25 ns a level.
dict for {gate_name levels} $clock_gate_levels_up {
    set inst [$block findInst $gate_name]
    if {$inst eq "NULL"} {
        flow_fail "no clock gate $gate_name in the block"
    }
    move_up_tree $inst CLK $levels
}

# The ungated register tree waits a number of buffers at its root (settings: register_tree_delay_buffers), so that
# its port registers come closer to the gated ones' arrival.
set register_root_net [$block findNet clk_core_regs]
if {$register_root_net eq "NULL"} {
    flow_fail "no net clk_core_regs above the register tree"
}
set load_pins {}
foreach iterm [$register_root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
lassign [[$register_root_net getFirstOutput] getAvgXY] found x y
set load_net [$register_root_net getName]
for {set stage 0} {$stage < $register_tree_delay_buffers} {incr stage} {
    insert_buffer -buffer_cell $cts_row_branch_cell -net $load_net -load_pins $load_pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name register_delay_$stage \
        -net_name register_delay_$stage
    set load_net register_delay_$stage
}
utl::report "delayed the register tree by $register_tree_delay_buffers buffers"

# Registers of the row branch without a clock gate were clocked about 0.6 ns before the mean of the top's port
# registers, and those behind the operation queue's gates about 0.2 ns after it (avu-grt-8), against a port skew
# limit of 0.5 ns. The ungated ones hang on a chain of buffers of their own on each leaf.
set tree_nets {}
foreach inst [$block getInsts] {
    if {[string match clk_core_row_driver* [$inst getName]]} {
        lappend tree_nets [[$inst findITerm X] getNet]
    }
}
if {[llength $tree_nets] != 1} {
    flow_fail "found [llength $tree_nets] row branch drivers, expected one"
}
set chained 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set ungated {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            lappend tree_nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ne $clock_gate_cell} {
            dict set ungated [$inst getName] 1
        }
    }
    if {[dict size $ungated] == 0} continue
    set load_pins {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[dict exists $ungated [[sta::sta_to_db_inst [$pin instance]] getName]] && [get_property $pin direction] eq "input"} {
            lappend load_pins $pin
        }
    }
    if {[llength $load_pins] != [dict size $ungated]} {
        flow_fail "[$net getName]: found [llength $load_pins] of [dict size $ungated] ungated clock pins"
    }
    set load_net [$net getName]
    for {set stage 0} {$stage < $row_ungated_delay_buffers} {incr stage} {
        set name row_delay_${chained}_$stage
        insert_buffer -buffer_cell $cts_row_branch_cell -net $load_net -load_pins $load_pins -buffer_name $name -net_name $name
        set load_net [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
    }
    incr chained
}
utl::report "delayed the ungated registers of $chained row branch leaves by $row_ungated_delay_buffers buffers"

# The tree builder hangs a few registers straight on upper nets of the tree, which run up to 900 um, and the clock
# slew at such a register was 166 ps at the typical corner against a limit of 150 ps (avu-route-6). Each gets a
# buffer of its own beside it.
set tapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            incr branches
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {$branches == 0} continue
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set load [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $load \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_tap_$tapped -net_name clock_tap_$tapped
        incr tapped
    }
}
utl::report "gave $tapped registers on upper tree nets a buffer of their own"

# registers far from their leaf buffer
flow_legalize
set reach [expr {round($clock_leaf_reach * $dbu)}]
set group_span [expr {round($clock_leaf_group_span * $dbu)}]
set reach_groups 0
set reach_registers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set loads {}
        set rest {}
        set sum_x 0
        set sum_y 0
        foreach entry $far {
            lassign $entry iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_span} {
                lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                incr sum_x $x
                incr sum_y $y
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set count [llength $loads]
        set location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins $loads -location $location \
            -buffer_name clock_reach_$reach_groups -net_name clock_reach_$reach_groups
        incr reach_groups
        incr reach_registers $count
    }
}
utl::report "gave $reach_registers registers beyond $clock_leaf_reach um of their driver $reach_groups buffers"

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

# blockages other than the keep-out and the east bank gap open
set die [$block getDieArea]
set keepout_x [$die xMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_x [$box xMin]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} continue
    if {[$box xMax] == $keepout_x} continue
    odb::dbBlockage_destroy $blockage
}
