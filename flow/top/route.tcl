# arf_top detailed routing

source flow/common/stage.tcl
source flow/top/routing.tcl
# ROUTE_FROM and ROUTE_TO name the databases: the global route stage's by default, or the repeater
# stage's (flow/top/eco_repeaters.tcl).
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_3_grt"}]
set route_to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_4_route_routed"}]
open_stage $route_from.odb

place_fill
global_connect
check_placement -verbose

# Detailed routing
# The routed database is kept before the antenna rounds (flow/top/route_antenna.tcl), which run in
# a session of their own: the first route's antenna round stopped in the legalizer, with nothing
# saved after 70 minutes of routing (run top_route_1).
release_congested_guides
set report $::env(REPORTS_DIR)/[string map {_routed ""} $route_to]_drc.rpt
if {[info exists ::env(ROUTE_FROM)]} {
  eco_detailed_route $report -drc_report_iter_step 5
} else {
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
}
save_stage $route_to
