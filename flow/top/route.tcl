# arf_top detailed routing

source flow/common/stage.tcl
open_stage 5_3_grt.odb

# Fill
# Decap cells are left out, and the fill goes in ahead of the router, which then sees it as it is.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed routing
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Antenna repair
# Long nets can still break the ratio once they are routed, so diodes go in on the routed wires and
# the router mends the changed nets. Each round reruns the router's first passes, so there are at
# most two.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  set block [ord::get_db_block]
  set strip [$block findGroup north_strip]
  set strip_bottom [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
      $strip addInst $inst
    }
  }
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc_$round.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
save_stage 5_4_route
