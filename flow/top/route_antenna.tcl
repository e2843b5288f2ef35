# arf_top antenna repair on the detailed routes

source flow/common/stage.tcl
source flow/top/routing.tcl
open_stage 5_4_route_routed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Antenna repair
# Long nets can still break the ratio once they are routed, so diodes go in beside the reported
# gates (add_antenna_diodes in flow/top/routing.tcl), the incremental global route gives the changed
# nets new guides, and the router mends them. The global route stage leaves all antenna repair to
# these rounds (112 nets after the first route, run top_route_1), and each round reruns the
# router's first passes, so there are at most three.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  add_antenna_diodes $::env(REPORTS_DIR)/5_4_antennas_$round.rpt $round
  detailed_placement
  check_placement -verbose
  # The legalizer makes room for the diodes, and the wires of the cells that it moves come off.
  set moved 0
  foreach inst [$block getInsts] {
    if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "antenna round $round: $moved cells moved by the legalizer"
  global_route -end_incremental -allow_congestion
  place_fill
  global_connect
  release_congested_guides
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
save_stage 5_4_route
