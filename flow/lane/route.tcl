# arf_lane detailed routing

source flow/common/stage.tcl
source flow/lane/routing.tcl
# With ROUTE_FROM and ROUTE_TO set, only the detailed route of an ECO stage's saved database, whose
# guides it keeps, into ROUTE_TO_routed (flow/lane/eco_drive.tcl).
if {[info exists ::env(ROUTE_FROM)]} {
  open_stage $::env(ROUTE_FROM).odb
  release_congested_guides
  lane_detailed_route $::env(ROUTE_TO)
} else {
  open_stage 5_3_grt.odb
  lane_detailed_route 5_4_route
  lane_antenna_rounds 5_4_route
  save_stage 5_4_route
}
