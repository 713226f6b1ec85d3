source [file join [file dirname [info script]] load.tcl]

read_db $::env(NETLIST_INPUT)
write_verilog {*}$::env(NETLIST_OPTIONS) $::env(NETLIST_OUTPUT)
