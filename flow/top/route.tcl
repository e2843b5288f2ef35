# arf_top detailed routing

source flow/common/stage.tcl
source flow/top/routing.tcl
open_stage 5_3_grt.odb

place_fill
global_connect
check_placement -verbose

# Detailed routing
# The routed database is kept before the antenna rounds (flow/top/route_antenna.tcl), which run in
# a session of their own: the first route's antenna round stopped in the legalizer, with nothing
# saved after 70 minutes of routing (run top_route_1).
release_congested_guides
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_stage 5_4_route_routed
