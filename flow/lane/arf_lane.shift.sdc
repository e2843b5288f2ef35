# arf_lane, scan shift mode
#
# Every figure comes from the lane's budget table, flow/lane/port_budgets.csv (Clydesdale-ARF
# integration notes, Lane port budgets), which flow/lane/port_budgets.tcl reads.
source flow/lane/port_budgets.tcl
set budgets [budget_rows flow/lane/port_budgets.csv shift]

# Clock
create_clock -name clk -period [budget_field $budgets clk period_ns] [get_ports clk]
set_clock_uncertainty -setup [budget_field $budgets clk uncertainty_setup_ns] [get_clocks clk]
set_clock_uncertainty -hold [budget_field $budgets clk uncertainty_hold_ns] [get_clocks clk]

# Test controls
# Shift mode holds both test controls high, which selects every scan path, enables every clock gate and bypasses the reset synchronizer.
set_case_analysis [budget_field $budgets scan_en case_value] [get_ports scan_en]
set_case_analysis [budget_field $budgets test_mode case_value] [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load, as in functional mode
apply_port_loads $budgets
if {[info exists ::env(LANE_INPUT_DRIVE)] && $::env(LANE_INPUT_DRIVE) eq "transition"} {
  apply_port_transitions $budgets
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
# The tester's clock is slow, so the functional ports keep half of the 40 ns cycle on each side.
# The scan ports run from and to the top's own ports, whose budget already takes half the cycle
# outside the chip, so the top's wire comes on top of it. The scan flops keep their data-pin checks
# with scan_en high, so the functional ports still reach timed endpoints.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
apply_port_delays $budgets $outside

# Reset
# With test_mode high rst_n bypasses the synchronizer and reaches every flop's reset pin directly.
# The top bounds the whole reset tree to half the shift cycle from its own port and spends up to
# 4 ns of it before the lane's pin, so the lane's tree gets the other 16 ns. Hold is cut, which an
# asynchronous input does not have.
set_max_delay [expr {[budget_field $budgets rst_n bound_ns] - [budget_field $budgets rst_n delay_max_ns]}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
