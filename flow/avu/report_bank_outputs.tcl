source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
source $flow_dir/$level/settings.tcl

# every bank data output with its load at the slow corner against the SRAM's own limit
read_db $level_dir/6_final.odb
set report $::env(REPORT)

# limit of the SRAM's data outputs from its slow Liberty
set bank_lib ""
foreach lib $::env(MACRO_LIBS_SLOW) {
    if {[string match *$bank_master* [file tail $lib]]} {
        set bank_lib $lib
    }
}
if {$bank_lib eq ""} {
    flow_fail "no slow Liberty of $bank_master"
}
set channel [open $bank_lib r]
set liberty [read $channel]
close $channel
if {![regexp {bus\s*\(\s*A_DOUT\s*\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE+-]+)} $liberty -> limit]} {
    flow_fail "no max_capacitance for A_DOUT in $bank_lib"
}

# extraction with the slow corner's capacitance scale, as the sign-off extraction scales it
set scale [dict get $corner_capacitance_scale slow]
set channel [open $level_dir/6_final_slow.spef r]
set extracted [read $channel]
close $channel
if {[regsub {\*C_UNIT 1 PF} $extracted "*C_UNIT $scale PF" extracted] != 1} {
    flow_fail "no capacitance unit of 1 PF in $level_dir/6_final_slow.spef"
}
set scaled [file join $level_dir bank_outputs_slow.spef]
set channel [open $scaled w]
puts -nonewline $channel $extracted
close $channel
read_spef -corner slow $scaled

set rows {}
foreach bank [[ord::get_db_block] getInsts] {
    if {[[$bank getMaster] getName] ne $bank_master} continue
    foreach iterm [$bank getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set pin "[$bank getName]/[[$iterm getMTerm] getName]"
        set net [get_nets -of_objects [get_pins $pin]]
        sta::redirect_string_begin
        report_net -corner slow -digits 5 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $text -> load]} {
            flow_fail "no total capacitance for $pin"
        }
        lappend rows [list $pin [expr {$load * 1000.0}]]
    }
}
if {[llength $rows] != 256} {
    flow_fail "[llength $rows] bank data outputs, where 256 were expected"
}
file delete $scaled

set rows [lsort -real -decreasing -index 1 $rows]
set channel [open $report w]
puts $channel [format "bank data outputs at the slow corner, capacitance scaled by %.2f, limit %.1f fF" $scale [expr {$limit * 1000.0}]]
foreach row $rows {
    lassign $row pin load
    puts $channel [format "%-50s %7.2f fF %s" $pin $load [expr {$load > $limit * 1000.0 ? "over" : ""}]]
}
close $channel
lassign [lindex $rows 0] worst_pin worst_load
utl::report [format "256 bank data outputs, worst %s at %.2f fF against %.1f fF" $worst_pin $worst_load [expr {$limit * 1000.0}]]
