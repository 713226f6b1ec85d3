source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# functional mode holds scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# strip registers north of the cluster
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# The routed top of record (avu-eco-11) reaches the data pins up to 2.64 ns after the cluster's mean clock arrival,
# and as early as 0.50 ns (slow), 0.27 ns (typical) and 0.18 ns (fast) before it, in either mode. The earliest
# arrival scales with the corner, so each corner takes its own minimum. A session of several corners takes the
# fast one's, where hold binds, and the sign-off times every corner in a session of its own.
# That top needs at most 1.61 ns after an output pin and holds no output past 0.28 ns before the mean arrival,
# so the output budgets stay.
set earliest {slow -0.55 typ -0.3 fast -0.2}
set hold_corner fast
if {[info exists ::SIGNOFF_CORNER]} {
    set hold_corner [lindex [split $::SIGNOFF_CORNER _] 0]
} elseif {[info exists ::corners] && [llength $::corners] == 1} {
    set hold_corner $::corners
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.8 $inputs
set_input_delay {*}$outside -min [dict get $earliest $hold_corner] $inputs
set_output_delay {*}$outside -max 2.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
