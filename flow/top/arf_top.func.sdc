# arf_top, functional mode

# Clocks
create_clock -name clk -period 8.62 [get_ports clk]
# aclk is clk divided by two outside the chip. Its rising edges fall on every
# other clk edge, so both clocks are timed together and are not asynchronous.
create_clock -name aclk -period 17.24 -waveform {0 8.62} [get_ports aclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Scan shift is off and the reset synchronizers and clock gates work
# normally in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Board drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Snapshot port, west edge
set snapshot_inputs [get_ports {snap_data[*] snap_first snap_valid}]
set_input_delay {*}$clk_outside -max 5.6 $snapshot_inputs
set_input_delay {*}$clk_outside -min 0.0 $snapshot_inputs
set_output_delay {*}$clk_outside -max 5.6 [get_ports snap_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports snap_ready]

# Sample port, east edge
set sample_outputs [get_ports {dma_data[*] dma_index[*] dma_last dma_valid}]
set_output_delay {*}$clk_outside -max 3.9 $sample_outputs
set_output_delay {*}$clk_outside -min 0.0 $sample_outputs
set_input_delay {*}$clk_outside -max 3.9 [get_ports dma_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports dma_ready]

# AXI4-Lite slave and interrupt, north edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*]
  s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$aclk_outside -max 8.6 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 8.6 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# Scan chains
# The chain ends get half a period each way, which keeps the last flop of
# every chain close to its pin.
set_input_delay {*}$clk_outside -max 4.31 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 4.31 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]
# A lane's scan_in pins feed only the scan data inputs of its chains' first
# flops, which take their functional data while scan_en is 0, as it is in this
# mode. The lane's sign-off equivalence check, which holds scan_en at 0, proves
# that no lane register or output depends on scan_in then (run lane_signoff_3,
# check equiv). The lane's timing view still has a setup arc at each scan_in
# pin, out of the reach of this mode's case analysis, so setup into those pins
# is false here; their hold stays checked, and shift mode times them in full.
# The exception names the pins with -through, which covers the paths that end
# at the pins here and the same paths into the lanes' netlists in the flat
# timing of the assembled top, where the pins are hierarchical and no endpoint.
set_false_path -setup -through [get_pins {u_lane*/scan_in[*]}]

# Resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock aclk [get_ports aresetn]
# Both resets assert asynchronously. The assertion must reach every flop of
# its domain within one clk period, through a synchronizer's clear arc or a
# lane's own synchronizer. Release is retimed by the synchronizers, so hold
# from the pins is false.
set_max_delay 8.62 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
