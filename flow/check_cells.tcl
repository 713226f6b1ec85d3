source [file join [file dirname [info script]] load.tcl]

set input $::env(CHECK_INPUT)
set stage $::env(CHECK_STAGE)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_verilog $input
    link_design $level
}

set channel [open $::env(APPROVED) r]
set approved [split [string trim [read $channel]] \n]
close $channel
if {[llength $approved] == 0} {
    flow_fail "approved list $::env(APPROVED) is empty"
}

# usage by master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set usage {}
set spares {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict incr usage $name
    if {[string match spare_* [$inst getName]]} {
        dict incr spares $name
    }
}

set report [file join $level_dir cells_$stage.rpt]
set channel [open $report w]
puts $channel [format "%-34s %8s %8s %12s %s" cell count spare area_um2 status]
set total_count 0
set total_area 0.0
set spare_count 0
set spare_area 0.0
set rejected {}
set rejected_count 0
foreach name [lsort [dict keys $usage]] {
    set master [[ord::get_db] findMaster $name]
    set count [dict get $usage $name]
    set area [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set status macro
    } elseif {$name in $approved} {
        set status approved
    } else {
        set status REJECTED
        lappend rejected "$name ($count)"
        incr rejected_count $count
    }
    set spare [expr {[dict exists $spares $name] ? [dict get $spares $name] : 0}]
    puts $channel [format "%-34s %8d %8d %12.1f %s" $name $count $spare $area $status]
    incr total_count $count
    set total_area [expr {$total_area + $area}]
    incr spare_count $spare
    set spare_area [expr {$spare_area + $area * $spare / $count}]
}
puts $channel [format "%-34s %8d %8d %12.1f" total $total_count $spare_count $total_area]
puts $channel [format "spare cells: %d, %.1f um2" $spare_count $spare_area]
puts $channel "non-approved instances: $rejected_count[expr {[llength $rejected] ? ", [join $rejected {, }]" : ""}]"
close $channel
utl::report "cell usage of $level at $stage: $total_count instances, [format %.1f $total_area] um2, written to $report"

if {[llength $rejected]} {
    flow_fail "non-approved cells in $input: [join $rejected {, }]"
}
