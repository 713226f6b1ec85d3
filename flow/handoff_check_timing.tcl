#!/usr/bin/env tclsh

if {[llength $argv] != 5} {
    puts stderr "usage: handoff_check_timing.tcl REPORT MODEL_DIR FLAT_DIR MODES CORNERS"
    exit 2
}
lassign $argv report model_dir flat_dir modes corners

# The top timed with the cluster's Liberty views must agree with flat timing to the hold uncertainty, the smallest
# margin that the constraints keep.
set bound 0.050
if {[info exists ::env(MODEL_BOUND_NS)]} {
    set bound $::env(MODEL_BOUND_NS)
}

set groups {ports clusters top}
set failures {}
set rows {}
set paths {}
set means {}

proc read_paths {file corner} {
    if {![file isfile $file]} {
        error "$file is missing"
    }
    set channel [open $file r]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set figures {}
    foreach line $lines {
        if {[catch {llength $line} count]} {
            error "unparsed line in $file: $line"
        }
        if {$count == 2 && [lindex $line 0] eq "library"} {
            if {![string match "*_${corner}_*" [lindex $line 1]]} {
                error "$file was timed with [lindex $line 1], which is not a $corner library"
            }
            continue
        }
        if {$count == 3 && [lindex $line 0] eq "mean"} {
            dict set figures mean [lindex $line 1] [lindex $line 2]
            continue
        }
        if {$count != 6} {
            error "unparsed line in $file: $line"
        }
        lassign $line group check slack sram start end
        if {$slack ne "none" && ![string is double -strict $slack]} {
            error "unparsed slack in $file: $line"
        }
        dict set figures $group $check [list $slack $sram $start $end]
    }
    foreach group {ports clusters top all} {
        foreach check {setup hold} {
            if {![dict exists $figures $group $check]} {
                error "$file has no $group $check figure"
            }
        }
    }
    return $figures
}

proc worst_of {figures check groups} {
    set worst {none 0 - -}
    foreach group $groups {
        set figure [dict get $figures $group $check]
        if {[lindex $figure 0] eq "none"} continue
        if {[lindex $worst 0] eq "none" || [lindex $figure 0] < [lindex $worst 0]} {
            set worst $figure
        }
    }
    return $worst
}

foreach mode $modes {
    foreach corner $corners {
        set model_file [file join $model_dir handoff_timing_${mode}_$corner.paths]
        set flat_file [file join $flat_dir flat_timing_${mode}_$corner.paths]
        if {[catch {
            set model [read_paths $model_file $corner]
            set flat [read_paths $flat_file $corner]
        } message]} {
            lappend failures "$mode $corner: $message"
            continue
        }

        foreach clock [lsort [expr {[dict exists $model mean] ? [dict keys [dict get $model mean]] : {}}]] {
            set flat_mean none
            if {[dict exists $flat mean $clock]} {
                set flat_mean [dict get $flat mean $clock]
            }
            lappend means [list $mode $corner $clock [dict get $model mean $clock] $flat_mean]
        }

        foreach check {setup hold} {
            # The model's worst path of all must lie in one of the groups, or the groups leave paths out.
            set model_all [lindex [dict get $model all $check] 0]
            set model_worst [lindex [worst_of $model $check $groups] 0]
            if {$model_all ne $model_worst} {
                lappend failures "$mode $corner $check: worst path of the model view ($model_all ns) is in no group"
            }

            set pairs {}
            foreach group $groups {
                lappend pairs $group [dict get $model $group $check] [dict get $flat $group $check]
            }

            # flat timing over the same groups, without the paths inside one cluster
            lappend pairs all [dict get $model all $check] [worst_of $flat $check $groups]

            foreach {group model_figure flat_figure} $pairs {
                lassign $model_figure model_slack model_sram model_start model_end
                lassign $flat_figure flat_slack flat_sram flat_start flat_end
                set note [expr {$model_sram || $flat_sram ? "sram" : ""}]
                if {$model_slack eq "none" && $flat_slack eq "none"} {
                    lappend rows [list $mode $corner $check $group none none - pass $note]
                    continue
                }
                if {$model_slack eq "none" || $flat_slack eq "none"} {
                    lappend rows [list $mode $corner $check $group $model_slack $flat_slack - FAIL $note]
                    lappend failures "$mode $corner $check $group: a path in one view only"
                    continue
                }
                set difference [expr {$model_slack - $flat_slack}]
                set result pass
                if {abs($difference) > $bound + 1e-9} {
                    set result FAIL
                    lappend failures [format "%s %s %s %s: %+.3f ns" $mode $corner $check $group $difference]
                }
                lappend rows [list $mode $corner $check $group $model_slack $flat_slack [format %+.3f $difference] $result $note]
                lappend paths [list $mode $corner $check $group "$model_start -> $model_end" "$flat_start -> $flat_end"]
            }
            lappend paths [list $mode $corner $check inside [lindex [dict get $flat all $check] 0] \
                "[lindex [dict get $flat all $check] 2] -> [lindex [dict get $flat all $check] 3]"]
        }
    }
}

# report
set channel [open $report w]
puts $channel "Top avu timed with the avu_cluster Liberty views (model) and flat (flat), worst slack in ns, bound $bound ns"
puts $channel "Groups: ports (from an input or to an output), clusters (through a cluster's pins),"
puts $channel "top (between the top's registers and macros), all (the three together). Paths inside one cluster are left out."
puts $channel "sram: a worst path starts or ends at an SRAM, so its figure rests on the SRAM's own Liberty.\n"
puts $channel [format "%-6s %-6s %-6s %-9s %9s %9s %9s  %-6s %s" mode corner check group model flat model-flat result note]
foreach row $rows {
    puts $channel [format "%-6s %-6s %-6s %-9s %9s %9s %9s  %-6s %s" {*}$row]
}
puts $channel "\nmean clock arrival at the registers in ns, which the port budgets count from"
puts $channel [format "%-6s %-6s %-9s %9s %9s" mode corner clock model flat]
foreach mean $means {
    puts $channel [format "%-6s %-6s %-9s %9s %9s" {*}$mean]
}
puts $channel "\nworst paths, model view then flat"
foreach path $paths {
    lassign $path mode corner check group first second
    if {$group eq "inside"} {
        puts $channel "$mode $corner $check, flat with the paths inside the clusters: $first ns, $second"
    } else {
        puts $channel "$mode $corner $check $group:\n    $first\n    $second"
    }
}
if {![llength $rows]} {
    lappend failures "no figure compared"
}
if {[llength $failures]} {
    puts $channel "\nMODEL CHECK FAIL\n[join $failures \n]"
} else {
    puts $channel "\nMODEL CHECK PASS"
}
close $channel

set channel [open $report r]
puts [read $channel]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
