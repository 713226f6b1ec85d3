foreach name {TIMING_MODE CORNER FLAT_DIR PLATFORM_DIR SDC TOP_NETLIST CLUSTER_NETLIST TOP_SPEF CLUSTER_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FLOW FAIL $name is not set"
        exit 1
    }
}

source [file join [file dirname [file normalize [info script]]] avu settings.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir
set report [file join $flat_dir flat_timing_${mode}_$corner.rpt]
set summary [file join $flat_dir flat_timing_${mode}_$corner.summary]
set path_groups [file join $flat_dir flat_timing_${mode}_$corner.paths]
file delete -force $report $summary $path_groups

proc write_summary {line} {
    set channel [open $::summary w]
    puts $channel $line
    close $channel
    puts $line
}

proc flat_fail {message} {
    write_summary "$::mode $::corner: FAIL ($message)"
    exit 1
}

# inputs
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib MACRO_LIBS_SLOW}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib MACRO_LIBS_TYP}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib MACRO_LIBS_FAST}
}
if {![dict exists $corner_libs $corner]} {
    flat_fail "unknown corner $corner"
}
lassign [dict get $corner_libs $corner] cell_lib macro_variable
if {![info exists ::env($macro_variable)] || [string trim $::env($macro_variable)] eq ""} {
    flat_fail "$macro_variable names no macro Liberty"
}
set libs [list $::env(PLATFORM_DIR)/lib/$cell_lib {*}$::env($macro_variable)]
set missing {}
foreach file [list {*}$libs $::env(TOP_NETLIST) $::env(CLUSTER_NETLIST) $::env(TOP_SPEF) $::env(CLUSTER_SPEF) $::env(SDC)] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    flat_fail "missing [join $missing {, }]"
}

# libraries and netlists
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes avu
if {![sta::network_is_linked]} {
    flat_fail "avu does not link"
}
set clusters [get_cells -quiet -filter "ref_name == avu_cluster" *]
if {![llength $clusters]} {
    flat_fail "$::env(TOP_NETLIST) has no avu_cluster instance"
}

# parasitics, the cluster once for each instance
# The flow extracts each level once at nominal values. The sign-off's extraction scales the capacitance of both
# levels for the slow and fast corners, with the factors kept in the top's settings, so each file is read through
# a copy with that capacitance unit.
set capacitance_scale 1.0
if {[dict exists $corner_capacitance_scale $corner]} {
    set capacitance_scale [dict get $corner_capacitance_scale $corner]
}

# A SPEF of another design loads without error and only warns for each name, so its header and the warnings are
# checked as well as its age.
proc scaled_spef {file design netlist} {
    if {[file mtime $file] < [file mtime $netlist]} {
        flat_fail "$file is older than $netlist"
    }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]*)"} [string range $text 0 4095] -> found]} {
        flat_fail "$file has no SPEF header"
    }
    if {$found ne $design} {
        flat_fail "$file is a SPEF of $found, not $design"
    }
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::capacitance_scale PF" text] != 1} {
        flat_fail "$file has no capacitance unit of 1 PF, so it is not the flow's nominal extraction"
    }
    set copy [file join $::flat_dir ${design}_$::corner.spef]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

proc load_spef {file args} {
    sta::redirect_string_begin
    set code [catch {read_spef {*}$args $file} result]
    set log [sta::redirect_string_end]
    if {$code} {
        flat_fail "$file: $result"
    }
    set misses [regexp -all -inline -line {^Warning.* not found\.$} $log]
    if {!$result || [llength $misses]} {
        flat_fail "$file did not load, [llength $misses] names not found, first [lindex $misses 0]"
    }
}
set top_spef [scaled_spef $::env(TOP_SPEF) avu $::env(TOP_NETLIST)]
load_spef $top_spef
set cluster_spef [scaled_spef $::env(CLUSTER_SPEF) avu_cluster $::env(CLUSTER_NETLIST)]
foreach cluster $clusters {
    load_spef $cluster_spef -path [get_full_name $cluster]
}
file delete $top_spef $cluster_spef

# constraints with the built tree
# The top's port budgets count from the mean clock arrival at its own registers. The sign-off times the top in
# OpenROAD with each cluster as a Liberty view, and leaves the macros out of that mean. The clusters' registers
# are clocked later than the top's and would move the mean and every port's reference, so the clusters' inputs
# and the clock pins of the top's macros are held at 0 while the SDC measures.
proc in_cluster {name} {
    foreach cluster $::clusters {
        if {[string first [get_full_name $cluster]/ $name] == 0} {
            return 1
        }
    }
    return 0
}
set held [get_pins -of_objects $clusters -filter "direction == input"]
foreach pin [all_registers -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![in_cluster [get_full_name $pin]] && [get_property $cell filename] ne [lindex $libs 0]} {
        lappend held $pin
    }
}
set_case_analysis 0 $held
set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC)} result]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$code} {
    flat_fail "$::env(SDC): $result"
}
set misses [regexp -all -inline -line {^Warning.* not found.*$} $log]
if {[llength $misses]} {
    flat_fail "[llength $misses] names in $::env(SDC) match nothing: [lindex $misses 0]"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        flat_fail "clock [get_name $clock] is ideal"
    }
}

# a register that a clock still reaches here counted in the mean
foreach pin [all_registers -clock_pins] {
    if {([in_cluster [get_full_name $pin]] || $pin in $held) && [llength [get_property $pin clocks]]} {
        flat_fail "[get_full_name $pin] is clocked while the SDC measures the mean clock arrival"
    }
}
set top_means {}
foreach clock [all_clocks] {
    dict set top_means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}
unset_case_analysis $held
# The timer keeps the released registers out of its clock network, and check_setup lists them unclocked, until
# the clocks are set propagated once more.
set_propagated_clock [all_clocks]

# constraints as applied, and the registers that the ports count from
set applied [file join $flat_dir flat_timing_${mode}_$corner.sdc]
write_sdc -no_timestamp -digits 6 $applied
set channel [open $applied r]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
close $channel
set reference_lines {}
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    if {[in_cluster $name]} {
        flat_fail "port delays count from $name inside a cluster"
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    lappend reference_lines [format "%-8s %-50s %.3f ns, mean of the top's registers %.3f ns, of all registers %.3f ns" \
        $clock $name $arrival [dict get $top_means $clock] [mean_clock_arrival $clock]]
}
if {![llength $reference_lines]} {
    flat_fail "no port delay counts from a register"
}

# report sections
set problems {}
set channel [open $report w]
puts $channel "flat timing of avu with [llength $clusters] avu_cluster instances, mode $mode, corner $corner"
puts $channel "top netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
puts $channel "cluster netlist $::env(CLUSTER_NETLIST), parasitics $::env(CLUSTER_SPEF)"
puts $channel "constraints $::env(SDC), as applied $applied"
puts $channel "wire capacitance scaled by $capacitance_scale\n"
close $channel

proc section {title marker command} {
    sta::redirect_string_begin
    uplevel #0 $command
    set text [sta::redirect_string_end]
    set channel [open $::report a]
    puts $channel "$title\n\n$text\n"
    close $channel
    if {$marker ne "" && ![regexp -line $marker $text]} {
        lappend ::problems "section $title missing"
    }
    return $text
}

section "port references (clock arrival midway between early and late)" {} {
    foreach line $::reference_lines {
        puts $line
    }
}

# slack
set slack {}
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    dict set slack $check [format %.3f/%.3f $worst $total]
    if {$worst < 0} {
        lappend problems "$check slack negative"
    }
}
section "slack (wns/tns ns)" {^setup } {
    dict for {check figures} $::slack {
        puts [format "%-6s %s" $check $figures]
    }
}

# annotation
# Clock-tree dummy loads and unused input ports drive no pin, so they have no parasitics and are left out.
set annotation [section "parasitic annotation" {^Found \d+ partially unannotated} {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
        unannotated_text partial_count]} {
    flat_fail "parasitic annotation report unreadable"
}
set unloaded 0
set unannotated {}
foreach name [split [string trim $unannotated_text] \n] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            if {[[$iterator next] is_load]} {
                incr loads
            }
        }
        $iterator finish
    }
    if {$pin ne "NULL" && !$loads} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
section "unannotated drivers with loads" {} {
    puts "[llength $::unannotated] with loads, $::unloaded without"
    foreach name $::unannotated {
        puts $name
    }
}
if {[llength $unannotated]} {
    lappend problems "[llength $unannotated] unannotated drivers"
}
if {$partial_count} {
    lappend problems "$partial_count partially annotated drivers"
}

# clocks and endpoints
# Spare flops have their clock pin tied low until a metal change uses them, so they alone may stand unclocked.
set setup_log [section "unclocked or unconstrained" {} {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}]
set spare_clocks 0
set setup_items {}
set headers {}
set section_header ""
foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "Warning: *" $line] || $section_header eq ""} {
        set section_header $line
        dict set headers $line 0
        continue
    }
    dict incr headers $section_header
    if {[string match "*unclocked register/latch pins*" $section_header] && [regexp {(^|/)spare_\d+_[^/]+/CLK$} $line]} {
        incr spare_clocks
        continue
    }
    lappend setup_items "$section_header $line"
}
dict for {header lines} $headers {
    if {!$lines} {
        lappend setup_items $header
    }
}
puts "check_setup: $spare_clocks spare flop clock pins unclocked, [llength $setup_items] other items"
if {[llength $setup_items]} {
    lappend problems "check_setup not clean: [lindex $setup_items 0]"
}

# worst paths
section "setup endpoints" {^max_delay/setup group clk_core} {
    report_checks -path_delay max -group_path_count 20 -format end -digits 3
}
section "hold endpoints" {^min_delay/hold group clk_core} {
    report_checks -path_delay min -group_path_count 20 -format end -digits 3
}
section "worst setup paths" {^Path Type: max} {
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
section "worst hold paths" {^Path Type: min} {
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
section "electrical violators" {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# worst paths by group, for the check of the cluster's Liberty views
source [file join [file dirname [info script]] handoff_paths.tcl]
write_path_groups $path_groups avu_cluster

set figures "setup [dict get $slack setup] hold [dict get $slack hold] ns"
if {[llength $problems]} {
    flat_fail "$figures, [join $problems {, }]"
}
write_summary "$mode $corner: PASS ($figures, every loaded net annotated)"
