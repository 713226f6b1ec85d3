# clocks
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_en is low in functional operation, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so the reset synchronizers and the SRAM enables are in the path
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {op_ready reg_ack reg_rdata* scan_out*}]
set_load 0.050 [get_ports {sample_in_ready sample_out_valid sample_out_data* sample_out_channel* table_ready}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# operations
set_input_delay {*}$core_outside -max 3.5 [get_ports {op_valid op_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {op_valid op_data*}]
set_output_delay {*}$core_outside -max 3.5 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports op_ready]

# sample in and sample out
set sample_inputs [get_ports {sample_in_valid sample_in_data* sample_in_channel* sample_out_ready}]
set sample_outputs [get_ports {sample_in_ready sample_out_valid sample_out_data* sample_out_channel*}]
set_input_delay {*}$core_outside -max 4.8 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 4.8 $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# table load
set_input_delay {*}$core_outside -max 4.3 [get_ports {table_valid table_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {table_valid table_data*}]
set_output_delay {*}$core_outside -max 4.3 [get_ports table_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports table_ready]

# register port
set_input_delay {*}$reg_outside -max 9.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan and test ports
# The chains are idle while scan_en is low, but their ends and the test controls keep a budget, so that they
# stay timed in a flow step that releases the case analysis.
# chain 7 holds the clk_reg flops, every other chain clk_core flops
set_input_delay {*}$core_outside -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reg_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
# test_mode is static while the clocks run and held by case analysis in each mode, so it has no budget of its own.
# It is taken against clk_core, the clock of most of its loads (the SRAM enables and the core reset).
set_input_delay {*}$core_outside 0.0 [get_ports test_mode]

# clock domain crossings
# The register port handshake holds its request, address, data and read data stable until the other side has synchronized the request or acknowledge.
# One clk_core period bounds the skew between the held bits in both directions, and hold does not apply between asynchronous clocks.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# core to register side, same bound as above
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0.0 [get_ports rst_reg_n]
# rst_core_n is asserted asynchronously and enters a two-flop synchronizer, so it is bounded to one clk_core period
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_core_n]
# an asynchronous pin has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asserted asynchronously and enters a two-flop synchronizer, so it is bounded to one clk_reg period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# an asynchronous pin has no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]
