source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
read_db $level_dir/$stage.odb
flow_dont_use
set ::clock_tree_built 1
read_constraints $::env(SDC)

# parasitics extracted from the routed wires, scaled by corner as the repair stage and the sign-off scale them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/${stage}_timing.spef
read_extraction $level_dir/${stage}_timing.spef

set report [file join $level_dir ${stage}_timing_$mode.rpt]
flow_timing_report $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
