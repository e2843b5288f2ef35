# flat_top, tight clock, with an exception that names a hierarchical pin as an endpoint
create_clock -name clk -period 1.2 [get_ports clk]
set_clock_uncertainty -setup 0.10 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 0.5 -clock clk [get_ports {din rst_n}]
set_output_delay 0.5 -clock clk [get_ports dout]

# An exception set -to a hierarchical pin, which the timer cannot apply in a
# flat netlist: flat timing must stop on it.
set_false_path -setup -to [get_pins u_child1/d]
