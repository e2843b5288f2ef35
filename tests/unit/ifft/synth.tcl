# Quick synthesis of arf_ifft to IHP SG13G2 cells for a cell count and a rough depth estimate.
yosys -import

set root [file normalize [file join [file dirname [info script]] ../../..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $cells
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_slang --ignore-assertions --top arf_ifft \
    $root/rtl/common/arf_sram_tp512x32.sv \
    $root/rtl/common/arf_clock_gate.sv \
    {*}[glob $root/rtl/top/arf_ifft*.sv]

# Booth multipliers and Kogge-Stone carry chains, closer to a timing-driven flow than ripple adders
synth -top arf_ifft -flatten -booth -run :fine
techmap -map +/choices/kogge-stone.v -map +/techmap.v
synth -top arf_ifft -run fine:
dfflibmap -liberty $cells
abc -D 8620 -liberty $cells
opt_clean -purge
tee -o stat.txt stat -liberty $cells
write_verilog -noattr arf_ifft_netlist.v
