# arf_top detailed routing

source flow/common/stage.tcl
open_stage 5_3_grt.odb

# Fill
# Decap cells are left out, and the fill goes in ahead of the router, which then sees it as it is.
# The channel between the upper lanes has no rails, so it gets no fill.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set lane_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} continue
  $inst getBBox
}]
set upper_lane_y [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMin }]]
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
set channel_left [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMax }]]
set channel_right [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMin }]]
proc place_fill {} {
  global block fill_cells upper_lane_y lane_top channel_left channel_right
  filler_placement $fill_cells
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {$x >= $channel_left && $x < $channel_right && $y >= $upper_lane_y && $y < $lane_top} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed cells taken out of the upper channel"
}
place_fill
global_connect
check_placement -verbose

# Detailed routing
release_congested_guides
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antenna repair
# Long nets can still break the ratio once they are routed, so diodes go in on the routed wires and
# the router mends the changed nets. The global route stage leaves all antenna repair to these
# rounds, and each round reruns the router's first passes, so there are at most three.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  set strip [$block findGroup north_strip]
  set strip_bottom [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
      $strip addInst $inst
    }
  }
  detailed_placement
  place_fill
  global_connect
  release_congested_guides
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
save_stage 5_4_route
