# arf_lane, scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift mode holds both test controls high, which selects every scan path, enables every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load -max 0.020 [all_outputs]
set_load -min 0.002 [all_outputs]

# Port budgets
# The tester's clock is slow, so the functional ports keep half of the 40 ns cycle on each side.
# The scan ports run from and to the top's own ports, whose budget already takes half the cycle
# outside the chip, so the top's wire comes on top of it (Clydesdale-ARF integration notes, Lane
# port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * [get_property [get_clocks clk] period]}]

# Scan chains
set_input_delay {*}$outside -max 23.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 21.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.1 [get_ports {scan_out[*]}]

# Functional ports
# The scan flops keep their data-pin checks with scan_en high, so the functional ports still reach timed endpoints.
set functional_inputs [get_ports {in_valid in_data[*] out_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_solve_enable cfg_forget_shift[*] cfg_load_shift[*]}]
set functional_outputs [get_ports {in_ready out_valid out_data[*] cfg_ack cfg_rdata[*] evt_fault}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min -0.1 [get_ports {out_data[*]}]
set_output_delay {*}$outside -min -0.4 [get_ports out_valid]
set_output_delay {*}$outside -min -0.2 [get_ports in_ready]
set_output_delay {*}$outside -min -0.17 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min -0.35 [get_ports evt_fault]

# Reset
# With test_mode high rst_n bypasses the synchronizer and reaches every flop's reset pin directly.
# The top bounds the whole reset tree to half the shift cycle from its own port and spends up to
# 4 ns of it before the lane's pin, so the lane's tree gets the other 16 ns. Hold is cut, which an
# asynchronous input does not have.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
