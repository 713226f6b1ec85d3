yosys -import

set level $::env(LEVEL)
set output_dir $::env(LEVEL_DIR)
set liberty $::env(LIB_SLOW)
file mkdir $output_dir

set channel [open $::env(DONT_USE) r]
set dont_use {}
foreach cell [split [string trim [read $channel]] \n] {
    lappend dont_use -dont_use $cell
}
close $channel

read_liberty -lib $liberty
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -lib $macro_lib
}

# the flow's synthesis with the hierarchy kept, for cell counts by unit only
# Cell mapping stops at every unit boundary, so the units add up to more than the flat netlist where they exchange
# wide buses.
set sources $::env(RTL)
foreach box $::env(BLACKBOXES) {
    read_slang --ignore-assertions -D AVU_TIE_CELLS --top $box {*}$sources
    blackbox $box
    set sources [lsearch -all -inline -not -glob $sources */$box.sv]
}
read_slang --ignore-assertions -D AVU_TIE_CELLS --keep-hierarchy --top $level {*}$sources
hierarchy -check -top $level

# Each unit is the level's child, with everything below it flattened in. Kept any deeper, the cluster counted
# 38,802 cells against 16,504 flat, because the constant bits of the FMA's partial products stopped at each adder.
select -set units $level/c:* %M
setattr -mod -set keep_hierarchy 1 @units
flatten

# unused and constant bits cross the boundaries as they would in a flat synthesis
synth -top $level -run begin:fine
for {set round 0} {$round < 4} {incr round} {
    opt_hier
    opt -purge
}
synth -top $level {*}$::env(SYNTH_OPTIONS) -run fine:abc
opt_hier
opt -fast

dfflibmap -liberty $liberty {*}$dont_use
opt

set abc_script [file join $output_dir unit_cells_abc.script]
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel
set constraints [file join $output_dir unit_cells_abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $channel
abc -liberty $liberty {*}$dont_use -script $abc_script -constr $constraints -D [expr {round($::env(CLOCK_PERIOD) * 1000)}]

setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_2 A X
opt_clean -purge
hierarchy -check -top $level

# every module must be mapped, or its count means nothing
select -assert-none t:\$*

set stat_libs [list -liberty $liberty]
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    lappend stat_libs -liberty $macro_lib
}
tee -o [file join $output_dir unit_cells.rpt] stat {*}$stat_libs
