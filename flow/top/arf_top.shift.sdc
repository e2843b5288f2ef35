# arf_top, scan shift mode

# Clocks
# The tester drives both clock ports at 40 ns and in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift holds both test controls high, which selects every scan path,
# enables every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every port gets half of the 40 ns cycle outside the chip.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
set budget 20.0

# Scan chains
set_input_delay {*}$clk_outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# Snapshot and sample ports
# Scan flops keep their data-pin checks with scan_en high, so these ports
# still reach timed endpoints.
set clk_inputs [get_ports {snap_data[*] snap_first snap_valid dma_ready}]
set clk_outputs [get_ports {snap_ready dma_data[*] dma_index[*] dma_last dma_valid}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
  s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$aclk_outside -max $budget $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max $budget $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# Resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
# With test_mode high both resets skip their synchronizers and reach every
# flop's reset pin directly. That tree is bounded to half the cycle, and
# hold from the pins is false because the tester holds a reset for many
# cycles.
set_max_delay $budget -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
