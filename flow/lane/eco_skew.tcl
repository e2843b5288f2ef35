# arf_lane third ECO: later capture at the last setup misses
#
# lane_signoff_5 left 49 setup misses (down to -0.435 ns) in the solver's factor and normalizer
# registers and the updater's difference register. In the probe on lane_final_3 nearly every one of
# them had 0.35 to 0.8 ns of hold at its D input and over 2 ns of setup on its own paths out, so its
# clock can come later. Only clock pins and a few buffers change, and the changed nets are routed
# inside their pins' box, as in the second ECO (flow/lane/eco_extracted.tcl). ECO_FROM and ECO_TO
# name the databases, SKEW_BUFFERED the register outputs that get a buffer for their whole net, and
# SKEW_PLAN_ONLY stops ahead of legalization, with the estimates reported.

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/lane/timing_report.tcl
source flow/lane/routing.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_6_eco"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_7_skew"}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
lane_routing_layers
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# Later capture where each register's window allows
# The chain takes 0.1 ns a sg13g2_buf_2 at slow (two gave 0.20 ns in run top_eco_24). Each
# register keeps 0.1 ns of hold at its D input in both corners and setup_margin on its paths out.
set setup_margin 0.08
later_capture $setup_margin 0.1 0.1 skew

# A buffer for a slow register's long net
# u_solver.u_normalize_second.result[1], an sg13g2_sdfrbpq_1, drives 259 fF in 1.24 ns, and its
# slew of 1.34 ns costs the next gate 0.87 ns, on the paths into the factor registers. An
# sg13g2_buf_8 beside it takes the net. The new net gets the old one's guides, since a pins' box
# over a memory is no route guide here (see the routing below).
foreach pin [expr {[info exists ::env(SKEW_BUFFERED)] ? $::env(SKEW_BUFFERED) : ""}] {
  buffer_with_guides [register [lindex [split $pin /] 0]]/[lindex [split $pin /] 1] sg13g2_buf_8 \
    skew_drive_[incr driven]
}

# Faster cells on what is left
# The sequencer's slot phase reaches the updater's difference through a chain of placement
# buffers. On each path still short of setup_margin the slowest flop or buffer goes one size up,
# three at most.
set steps {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_8}
upsize_setup_misses $steps $setup_margin

# Estimates for the new nets, extraction for the rest
remove_fillers
estimate_parasitics -placement
read_corner_spefs $eco_from
report_edits $::env(REPORTS_DIR)/${eco_to}_edits.rpt
if {[info exists ::env(SKEW_PLAN_ONLY)]} {
  exit
}

# Hold, and legalization of the new cells only
# Sign-off's extraction read the lane's fast hold up to 0.05 ns below the flow's (lane_signoff_5:
# -0.010 ns on u_steer_port.cfg_rdata[18], where the flow read +0.040 ns), so SKEW_HOLD_MARGIN can
# ask for more than the default. A second round with 0.08 ns added 71 buffers, and its route was
# stopped with 60 shorts over the memories (run lane_eco_15).
set hold_margin [expr {[info exists ::env(SKEW_HOLD_MARGIN)] ? $::env(SKEW_HOLD_MARGIN) : 0.03}]
repair_hold_and_legalize $hold_margin $places $::env(REPORTS_DIR)/${eco_to}_repaired.rpt

# Changed nets, routed inside their pins' box
# A box over a memory left the router with shorts on the memories' Metal4 supply pins (runs
# lane_eco_7 and lane_eco_9), so such a net keeps the guides that it was routed on. A new net
# has none, and gets its box.
set changed [changed_nets $before $places]
set memories [macro_boxes ""]
set boxed {}
set kept {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[pins_near_boxes $net [dbu 1] $memories] && [llength [$net getGuides]]} {
    lappend kept $net
  } else {
    lappend boxed $net
  }
}
box_guides $boxed
unroute $changed
puts "eco: [llength $changed] changed nets routed again, [llength $boxed] inside their pins' box, [llength $kept] by a memory on their old guides"
lane_detailed_route $eco_to
