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
# The top drives and loads every lane pin from the spine, so we use the top's own port figures (sg13g2_buf_2, 20 fF) to cover that wire.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every lane port runs between a lane flop and a top flop in the spine, and the four placements see the same distance.
# We give half of the 8.62 ns cycle to each side, which leaves 4.31 ns inside the lane from pin to flop and from flop to pin.
# Hold gets no credit for the top's clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# Snapshot input
set_input_delay {*}$outside -max $budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Sub-band output
set_output_delay {*}$outside -max $budget [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Configuration and events
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_solve_enable cfg_forget_shift[*] cfg_load_shift[*]}]
set_input_delay {*}$outside -max $budget $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max $budget [get_ports {cfg_ack cfg_rdata[*] evt_fault}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*] evt_fault}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n asserts asynchronously and only reaches the lane's reset synchronizer, so it has no budget against clk.
# We bound its wire to the synchronizer to the same 4.31 ns instead, and cut hold, which an asynchronous input does not have.
set_max_delay $budget -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
