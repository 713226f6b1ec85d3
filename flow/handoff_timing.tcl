source [file join [file dirname [info script]] load.tcl]
source $flow_dir/handoff_paths.tcl

set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set output [file join $level_dir handoff_timing_${mode}_$corner.paths]
file delete -force $output
read_db $level_dir/6_final.odb

# parasitics of the final stage, then the constraints, in the order of flat timing
# The final stage writes every corner's SPEF at nominal values, and the sign-off and flat timing scale the
# capacitance by corner. Read unscaled, the slow corner's setup came out 0.336 ns better than flat timing on
# avu-eco-19, and the typical corner agreed.
source $flow_dir/$level/settings.tcl
set scale 1.0
if {[info exists corner_capacitance_scale] && [dict exists $corner_capacitance_scale $corner]} {
    set scale [dict get $corner_capacitance_scale $corner]
}
set spef [file join $level_dir 6_final_$corner.spef]
set channel [open $spef r]
set extracted [read $channel]
close $channel
if {[regsub {\*C_UNIT 1 PF} $extracted "*C_UNIT $scale PF" scaled] != 1} {
    flow_fail "no capacitance unit of 1 PF in $spef"
}
set scaled_spef [file join $level_dir handoff_timing_$corner.spef]
set channel [open $scaled_spef w]
puts -nonewline $channel $scaled
close $channel
utl::teeStringBegin
read_spef $scaled_spef
set log [utl::teeStringEnd]
file delete $scaled_spef
set misses [regexp -all -inline -line {^.*not found.*$} $log]
if {[llength $misses]} {
    flow_fail "[llength $misses] names of $spef not found, first [lindex $misses 0]"
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

write_path_groups $output $::env(CLUSTER_CELL)
utl::report "worst paths by group of $level, mode $mode, corner $corner, written to $output"
