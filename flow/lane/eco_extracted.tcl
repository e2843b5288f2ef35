# arf_lane second timing ECO, on the routed lane after its first ECO
#
# The first ECO (flow/lane/eco.tcl) repaired on extracted parasitics and then routed the whole lane
# again; what it left is timing on wires as they are routed now (run lane_signoff_3 on lane_eco_6):
# setup -0.597 ns behind a register in u_solver.u_normalize_second whose sg13g2_sdfrbpq_1 drives
# 263 fF (1.42 ns), hold -0.169 ns at fast, and 24 slew and 12 capacitance misses at slow. Routing
# only the changed nets had failed there with the incremental global route, whose guides over the
# memories left the detailed router stalled on shorts (runs lane_eco_2 and lane_eco_r4).
#
# This round repairs on the routed lane's extracted parasitics, legalizes only the new and resized
# cells with every other cell locked, and gives each changed net one guide per layer over its pins'
# box (flow/common/guides.tcl), with no global route. ECO_FROM and ECO_TO name the databases.

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/lane/timing_report.tcl
source flow/lane/routing.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_5_eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_6_eco"}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
lane_routing_layers

# Parasitics, extracted from the same database in a session of their own (flow/common/extract.tcl)
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Nets at and across the memories stay as they are
# Changed nets at the memories' pins, with guides over their pins' box, left the detailed router
# stalled near 330 shorts with the memories' Metal4 supply pins after 15 iterations (run
# lane_eco_7, stopped); so did changed nets whose box spans a memory, among them clock tree nets
# that run round one (run lane_eco_9: 1,378 violations after 7 iterations, stopped). Every net on
# a memory pin or with its pins' box over a memory, and every cell on such a net, is kept from
# repair.
set memories [macro_boxes ""]
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set at_memory [expr {[llength [$net getITerms]] > 0 && [pins_near_boxes $net [dbu 1] $memories]}]
  if {!$at_memory} continue
  $net setDoNotTouch 1
  lappend kept $net
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock] || [$cell isDoNotTouch]} continue
    $cell setDoNotTouch 1
    lappend kept $cell
  }
}
puts "eco: [llength $kept] nets and cells at the memories kept"

set before [net_connections]
set places [cell_places]
remove_fillers

# Repair
# Nets that the repair changes are estimated from placement; the others keep their extracted
# parasitics, read again over the estimates. The setup margin covers the estimate.
estimate_parasitics -placement
read_corner_spefs $eco_from
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_iterations 400 -verbose
remove_buffer_chains $places 4
# The chain's loads join the net ahead of it, so slew, capacitance and fanout are repaired again
# (run lane_eco_12 found nothing left to repair; the fanout of 10 that lane_eco_11's report showed
# on fanout25120 counts three antenna diodes, which the kit's limit leaves aside).
repair_design -slew_margin 10 -cap_margin 10
# Hold repair stopped with the cells marked (RSZ-3009: insert_buffer found no load to buffer on
# u_cov_port.macro_write, run lane_eco_8), so it runs with only the nets marked.
foreach object $kept {
  if {[string match *dbInst* $object]} {
    $object setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
legalize_changed $places
# The marks come off again, so that the antenna rounds may add diodes to those nets.
foreach object $kept {
  $object setDoNotTouch 0
}
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Changed nets, routed inside their pins' box
set changed [changed_nets $before $places]
box_guides [lmap net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set net
}]
unroute $changed
set at_memories [llength [lmap net $changed {
  if {[lsearch -exact $kept $net] < 0} continue
  set net
}]]
puts "eco: [llength $changed] changed nets routed again inside their pins' box, $at_memories at a memory"
lane_detailed_route $eco_to
