# arf_lane power grid

source flow/common/stage.tcl
open_stage 2_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the lane's supply pins, which the top reaches from TopMetal2.
# Metal5 straps run between the Metal1 rails, in the middle of a row, so that the rail vias
# up to TopMetal1 never land under a strap of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 28.24 -pitch 60.48 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grid
# Each memory has its supply pins upright on Metal4 (VDD! along the periphery, VDDARRAY! over the
# array, VSS! throughout), so Metal5 straps cross them every 20 um and tie them to TopMetal1.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# Grid check
# The cells are not placed yet, so only the rails, straps and memories are judged here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
