source [file join [file dirname [info script]] load.tcl]

read_db $level_dir/$::env(DEF_STAGE).odb
write_def $level_dir/$::env(DEF_STAGE).def
