# arf_lane detailed routing

source flow/common/stage.tcl
open_stage 5_3_grt.odb

# Fill
# Decap cells are left out, and the fill goes in ahead of the router, which then sees it as it is.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed routing
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antenna check
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
save_stage 5_4_route
