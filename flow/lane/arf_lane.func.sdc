# arf_lane, functional mode

# Clock
create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Functional mode holds both test controls low, which turns off the reset bypass and the scan enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# The top puts from 2 to 20 fF on each output (Clydesdale-ARF integration notes, Lane port budgets).
# The inputs keep the top's own port driver; the budget table's 0.5 ns input transition is not
# applied here, because the top does not meet it yet.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load -max 0.020 [all_outputs]
set_load -min 0.002 [all_outputs]

# Port budgets
# The delays outside the lane are the budget table's (Clydesdale-ARF integration notes, Lane port
# budgets), measured on the top's final layout. Half of the 8.62 ns cycle stays the split where it
# fits; the snapshot and configuration inputs, out_valid and scan_out take more outside. A negative
# -min on an output is the time that the top's capture registers, clocked later than the lane's,
# need the lane's data held past the edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# Snapshot input
set_input_delay {*}$outside -max 5.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min -0.2 [get_ports in_ready]

# Sub-band output
set_output_delay {*}$outside -max 4.9 [get_ports out_valid]
set_output_delay {*}$outside -min -0.4 [get_ports out_valid]
set_output_delay {*}$outside -max $budget [get_ports {out_data[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {out_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Configuration and events
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_solve_enable cfg_forget_shift[*] cfg_load_shift[*]}]
set_input_delay {*}$outside -max 4.8 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.17 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports evt_fault]
set_output_delay {*}$outside -min -0.35 [get_ports evt_fault]

# Scan chains
# The top makes setup into these pins false in this mode, so the lane's half period here is not
# spent outside.
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {scan_out[*]}]

# Reset
# rst_n asserts asynchronously and only reaches the lane's reset synchronizer, so it has no budget against clk.
# We bound its wire to the synchronizer to the same 4.31 ns instead, and cut hold, which an asynchronous input does not have.
set_max_delay $budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
