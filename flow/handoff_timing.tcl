source [file join [file dirname [info script]] load.tcl]
source $flow_dir/handoff_paths.tcl

set mode $::env(TIMING_MODE)
set corner $::env(CORNER)
set output [file join $level_dir handoff_timing_${mode}_$corner.paths]
file delete -force $output
read_db $level_dir/6_final.odb

# parasitics of the final stage, then the constraints, in the order of flat timing
set spef [file join $level_dir 6_final_$corner.spef]
utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
set misses [regexp -all -inline -line {^.*not found.*$} $log]
if {[llength $misses]} {
    flow_fail "[llength $misses] names of $spef not found, first [lindex $misses 0]"
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

write_path_groups $output $::env(CLUSTER_CELL)
utl::report "worst paths by group of $level, mode $mode, corner $corner, written to $output"
