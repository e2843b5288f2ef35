# arf_lane detailed routing

source flow/common/stage.tcl
source flow/lane/routing.tcl
# With ROUTE_FROM and ROUTE_TO set, only the detailed route of an ECO stage's saved database, whose
# guides it keeps as strips one global-routing cell wide, into ROUTE_TO_routed
# (flow/lane/eco_drive.tcl, flow/common/reroute.tcl).
if {[info exists ::env(ROUTE_FROM)]} {
  source flow/common/reroute.tcl
  open_stage $::env(ROUTE_FROM).odb
  release_congested_guides
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  eco_detailed_route $::env(REPORTS_DIR)/$::env(ROUTE_TO)_drc.rpt -drc_report_iter_step 5
  save_stage $::env(ROUTE_TO)_routed
} else {
  open_stage 5_3_grt.odb
  lane_detailed_route 5_4_route
  lane_antenna_rounds 5_4_route
  save_stage 5_4_route
}
