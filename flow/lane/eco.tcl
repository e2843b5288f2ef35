# arf_lane timing ECO on the routed lane

source flow/common/stage.tcl
source flow/lane/timing_report.tcl
source flow/lane/routing.tcl
open_stage 5_4_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The extraction runs in a session of its own, since it drops the router's patches from the
# database it reads.
read_extracted_timing 5_4_route
utl::teeFileBegin $::env(REPORTS_DIR)/5_5_eco_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Repair
# Slew, capacitance, setup and hold are repaired on the extracted parasitics.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
detailed_placement
utl::teeFileBegin $::env(REPORTS_DIR)/5_5_eco_repaired.rpt
report_corner_slack
utl::teeFileEnd

# Routing
# Routing only the changed nets did not work here. The repair changes about 3,400 nets, most of
# them in the solver. With the clock nets' non-default rules the incremental global route went on
# dropping those rules a few nets at a time for over 40 minutes (run lane_eco_1); without them it
# ended at once with its overflow, and the detailed router stalled near 2,600 violations after 12
# iterations (run lane_eco_2). So every signal wire comes off and the repaired lane is routed again
# as the route stages do it.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "eco: wires taken off $unrouted nets"
# A full global route of the repaired lane also ran its 50 iterations and began dropping the clock
# nets' non-default rules a few at a time (run lane_eco_3, stopped), where the lane's first global
# route, before its own repair, had converged after 16. The rules come off before routing, and what
# overflow is left after the iterations goes to the detailed router, which routes every net.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rules taken off $ndr_nets nets"
lane_routing_layers
# The repaired lane left 74 units of overflow after 30 iterations with the route stages' layer
# adjustments, at most two tracks on any gcell (run lane_eco_5). Metal2 and Metal3 keep a few more
# tracks here, and 50 iterations left 2 units (run lane_eco_6).
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_congestion.rpt -verbose
# Antennas are repaired on the detailed routes only: repair on the global routes rerouted its 354
# nets in rounds that had not ended after an hour (run lane_eco_4, stopped). Its 50 iterations had
# left 80 units of overflow.
# The antenna rounds run in a session of their own (flow/lane/eco_antenna.tcl): in this one, the
# first round's detailed route stopped at once on DRT-0352, input route guides are congested (runs
# lane_eco_5 and lane_eco_6), and from the saved database in a new session it ran.
lane_detailed_route 5_5_eco
