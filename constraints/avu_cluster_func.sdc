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
# the strip register's clock-to-output and the wire down to the pin take 2.0 ns of the period, and the
# wire up from an output pin plus the strip register's setup take another 2.0 ns
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
