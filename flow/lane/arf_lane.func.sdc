# arf_lane, functional mode
#
# Every figure comes from the lane's budget table, flow/lane/port_budgets.csv (Clydesdale-ARF
# integration notes, Lane port budgets), which flow/lane/port_budgets.tcl reads.
source flow/lane/port_budgets.tcl
set budgets [budget_rows flow/lane/port_budgets.csv func]

# Clock
create_clock -name clk -period [budget_field $budgets clk period_ns] [get_ports clk]
set_clock_uncertainty -setup [budget_field $budgets clk uncertainty_setup_ns] [get_clocks clk]
set_clock_uncertainty -hold [budget_field $budgets clk uncertainty_hold_ns] [get_clocks clk]

# Test controls
# Functional mode holds both test controls low, which turns off the reset bypass and the scan enables.
set_case_analysis [budget_field $budgets scan_en case_value] [get_ports scan_en]
set_case_analysis [budget_field $budgets test_mode case_value] [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# Every output sees the table's load of the top's wire and pins: 2 fF at least, and at most 60 fF on
# out_valid and out_data, 20 fF on the others. The sign-off command wants a driving cell
# on every input, no stronger than the top's sg13g2_buf_2, and with a driving cell set the timer
# ignores set_input_transition. So these constraints drive each input from that cell, and with
# LANE_INPUT_DRIVE set to "transition" (signoff -D input_drive=transition) each input takes the
# table's transition at its pin instead (0.5 ns, 0.4 ns on clk), which the top holds itself to
# through the limits in the lane's views.
apply_port_loads $budgets
if {[info exists ::env(LANE_INPUT_DRIVE)] && $::env(LANE_INPUT_DRIVE) eq "transition"} {
  apply_port_transitions $budgets
} else {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# Port budgets
# The delays outside the lane were measured on the top's final layout. Half of the 8.62 ns cycle
# stays the split where it fits; the snapshot and configuration inputs, out_valid and scan_out take
# more outside. A negative -min on an output is the time that the top's capture registers, clocked
# later than the lane's, need the lane's data held past the edge. The top makes setup into scan_in
# false in this mode, so the lane keeps half the period there.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
apply_port_delays $budgets $outside

# Reset
# rst_n asserts asynchronously and only reaches the lane's reset synchronizer, so it has no budget
# against clk. Its wire to the synchronizer is bounded by what the table leaves inside the lane
# (the bound less the top's part, 4.31 ns), and hold is cut, which an asynchronous input does not have.
set_max_delay [expr {[budget_field $budgets rst_n bound_ns] - [budget_field $budgets rst_n delay_max_ns]}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
