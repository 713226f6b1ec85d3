source [file join [file dirname [info script]] load.tcl]

read_verilog $level_dir/1_synth.v
link_design $level
read_constraints $::env(SDC)
flow_dont_use

source $flow_dir/scan_replace.tcl

source $flow_dir/$level/floorplan.tcl
source $flow_dir/$level/pdn.tcl

check_macros
check_supplies
write_db $level_dir/2_floorplan.odb
