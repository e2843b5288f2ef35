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

# Antenna repair
# Global-route repair leaves a few long nets over the ratio once they are routed (8 nets in run
# lane_route_1), so diodes go in on the routed wires and the router mends the changed nets.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
save_stage 5_4_route
