# pin_top, one clock around the two-level nets
create_clock -name clk -period 5.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports din]
set_output_delay 1.0 -clock clk [get_ports dout]
set_input_transition 0.1 [get_ports din]
set_load 0.005 [get_ports dout]
