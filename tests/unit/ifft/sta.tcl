# Rough setup check of the synth.tcl netlist in OpenROAD: slow corner, ideal clock, near-zero wires.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog arf_ifft_netlist.v
link_design arf_ifft

create_clock -name clk -period 8.62 [get_ports clk]
set_clock_uncertainty 0.26 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 3.9 -clock clk [get_ports dma_ready]
set_output_delay 3.9 -clock clk [get_ports dma_*]

set_max_fanout 12 [current_design]
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 10 -site CoreSite
set_dont_use [get_lib_cells *slgcp*]
set_wire_rc -resistance 0.0001 -capacitance 0.0001
repair_design
repair_timing -setup -skip_pin_swap -max_passes 4

report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_wns
report_tns
