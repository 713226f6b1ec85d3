source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/settings.tcl

# a level with a repair after routing reads that stage's database
read_db $level_dir/[expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}].odb

# decoupling, where the level places it after its repairs, then plain fill
# Placed as fill after routing in avu_cluster-decap-1, decap cells broke no rule of the kit's DRC deck, and the
# layout passed the sign-off's LVS.
if {[info exists decap_cells] && $decap_stage eq "final"} {
    source $flow_dir/decap.tcl
    flow_place_decap $decap_cells $decap_rules $level_dir/6_decap.rpt
    check_placement -verbose
}
filler_placement $fill_cells
check_placement -verbose
flow_supplies
check_supplies
check_macros

set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    flow_fail "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# parasitics for flat timing, one file a corner
# The platform has one extraction model, so the three files hold the same nominal values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typ fast} {
    write_spef $level_dir/6_final_$corner.spef
}
