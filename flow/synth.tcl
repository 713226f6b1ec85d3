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

# cells and macros as black boxes
read_liberty -lib $liberty
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -lib $macro_lib
}

# a hardened level below this one is elaborated alone and kept as an empty box
# read_slang inlines submodules, so the box must exist before the level is read and its own file is left out
set sources $::env(RTL)
foreach box $::env(BLACKBOXES) {
    read_slang --ignore-assertions -D AVU_TIE_CELLS --top $box {*}$sources
    blackbox $box
    set sources [lsearch -all -inline -not -glob $sources */$box.sv]
}

read_slang --ignore-assertions -D AVU_TIE_CELLS --top $level {*}$sources
hierarchy -check -top $level

# generic synthesis
synth -top $level -flatten -run begin:fine
opt -purge
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$sr t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre
synth -top $level {*}$::env(SYNTH_OPTIONS) -run fine:abc
opt -fast

# registers keep their rtl names
splitnets
yosys rename -wire t:*DFF*
select -assert-none t:\$_DLATCH* t:\$_SR_* t:\$_DFFSR* t:\$_DFF_?N?_ t:\$_DFF_?P?_ t:\$_ALDFF*

# flops map to cells with the reset pin tied off
dfflibmap -liberty $liberty {*}$dont_use
opt

# abc maps for delay and leaves buffering to the resizer, which gave faster logic than the stock script
set abc_script [file join $output_dir abc.script]
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel
set constraints [file join $output_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $channel
abc -liberty $liberty {*}$dont_use -script $abc_script -constr $constraints -D [expr {round($::env(CLOCK_PERIOD) * 1000)}]

# constants and port feedthroughs
# hilomap ties constant bits only, so the revision register's kept tie cells, which drive nets, stay as they are
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_2 A X
opt_clean -purge

check -assert -noinit
hierarchy -check -top $level

# revision register
# Each bit must keep its tie-high and tie-low cell and drive a load from one of them, or no metal-only change can
# set it.
if {$level eq "avu"} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set tie u_reg_file.g_revision?$bit?.u_tie
        select -assert-count 1 t:sg13g2_tiehi n:$tie.u_high %i
        select -assert-count 1 t:sg13g2_tielo n:$tie.u_low %i
        select -assert-min 1 n:$tie.u_* %co2 c:* %i n:$tie.u_* %d
    }
}

# reports and netlist
set stat_libs [list -liberty $liberty]
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    lappend stat_libs -liberty $macro_lib
}
tee -o [file join $output_dir synth_stat.rpt] stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec [file join $output_dir 1_synth.v]
