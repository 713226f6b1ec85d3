source [file join [file dirname [info script]] load.tcl]

read_db $level_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/$::env(EXTRACT_STAGE).spef
