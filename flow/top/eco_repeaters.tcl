# arf_top repeaters for the lanes' pin budgets, on the routed top
#
# The lane was closed with 0.5 ns of transition at each input (0.4 ns on clk) and 20 fF of the top's
# wire and pins on each output (Clydesdale-ARF integration notes, Lane port budgets). The lane's
# views carry those budgets as max_transition and max_capacitance on their pins
# (flow/lane_views/pin_limits.py), and on the routed top 563 lane inputs broke them, up to 2.402 ns
# on u_lane0/scan_in[3], and 359 outputs (run top_limits_demo2). A first try on placement estimates
# (run top_rep_probe_1) showed repair_design placing its repeaters along the nets, in the spine and
# the channel.
#
# This stage finds the nets that reach a lane pin by query, holds every other net with dont_touch,
# and lets repair_design buffer those nets on the routed layout's extracted parasitics. The
# capacitance margin is small: an output's limit is its budget plus the lane's own net that the view
# puts on the pin (up to 425 fF on cfg_rdata), and a margin of 10% of that left no room for the
# top's wire at all. Each gate that a lane output now drives, and each lane input, keeps an antenna
# diode beside it (the lane's abstract has no antenna values, flow/top/global_route.tcl). New cells
# are legalized with the others locked, and the changed nets routed again. REP_FROM and REP_TO name
# the databases.
#
# Not converged yet. On 5_14_hold (run top_rep_3) the repair put 1,194 buffers and 557 diodes in,
# and no lane pin was over its limit on estimates. But the incremental global route sent some of
# the 1,864 changed nets through lane 2's corner beside the channel, where the lane's abstract
# blocks every layer, and the detailed router went from 23,654 violations to 259 and back up to 366
# in 26 passes, most of them shorts against that lane (314 of 366). The global route stage's layer and
# channel adjustments (top_rep_4: 7,234 after three passes) and the pins' box added to the guides
# of the nets by a lane (top_rep_5 and top_rep_6: 44,713 and 73,297 in the first pass) were worse.
#
# The cause was the incremental global route itself. Opened on a routed database, it takes the
# other nets' stored guides as their usage, and at the channel's mouth those guides fill the spine's
# top rows: 1,864 changed nets averaged 32 guides each (9 for the others), net2017 went 190 um into
# lane 2 for pins 140 um apart, and guide cover in the rows below lane 2 doubled. A plain global
# route of the same database routes only the nets without wires, counts the others' detailed wires
# against the capacity, and left 2 units of overflow, none near the lanes (probe top_rep_grt_1). So
# the changed nets lose their wires and get that global route, with the top's layer and channel
# adjustments (flow/top/routing.tcl).

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/top/lane_edge.tcl
set rep_from [expr {[info exists ::env(REP_FROM)] ? $::env(REP_FROM) : "5_14_hold"}]
set rep_to [expr {[info exists ::env(REP_TO)] ? $::env(REP_TO) : "5_15_rep_grt"}]
# REP_PREFIX starts the names of the buffers and diodes that the stage adds, so that a second round
# on the stage's own layout takes new names.
set ::rep_prefix [expr {[info exists ::env(REP_PREFIX)] ? $::env(REP_PREFIX) : "rep"}]
open_stage $rep_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics, extracted from the same database in a session of their own (flow/common/extract.tcl)
read_extracted_timing $rep_from
# test_mode is held by case analysis in both modes, but its nets still switch on the chip and the
# lane's transition limit holds for them too.
unset_case_analysis [get_ports test_mode]

# Lane pins and their nets, by query
set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} continue
  set inst
}]
proc lane_pin_nets {lanes} {
  set nets [dict create]
  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set lane_nets [lane_pin_nets $lanes]
puts "repeaters: [dict size $lane_nets] nets reach a lane pin"
utl::teeFileBegin $::env(REPORTS_DIR)/${rep_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# Every other signal net is held, so that the repair changes only the lane pins' nets.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $lane_nets [$net getName]]} continue
  if {[$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "repeaters: [llength $held] other nets held"

remove_fillers
# Nets that the repair changes are estimated from placement; the others keep their extracted
# parasitics, read again over the estimates (as in flow/top/eco_extracted.tcl).
estimate_parasitics -placement
read_corner_spefs $rep_from
repair_design -slew_margin 10 -cap_margin 2 -verbose

# Lane outputs still over their limit
# repair_design left 240 lane outputs over their load (run top_rep_1), most of them pins whose view
# carries a long net of the lane's own, which the limit includes and the repair seems not to count.
# Each gets a buffer beside its pin that takes all of its loads, and repair_design then sees to the
# new nets, which are not held.
proc lane_outputs_over {} {
  with_output_to_variable text { report_check_types -max_capacitance -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(u_lane[0-9]+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set outputs_over [lane_outputs_over]
puts "repeaters: [llength $outputs_over] lane outputs over their load after repair_design"
set count 0
foreach pin $outputs_over {
  buffer_beside_driver $pin sg13g2_buf_4 ${::rep_prefix}_out_$count
  incr count
}
repair_design -slew_margin 10 -cap_margin 2 -verbose
puts "repeaters: [llength [lane_outputs_over]] lane outputs over their load after the buffers at their pins"
foreach net $held {
  $net setDoNotTouch 0
}

# Antenna diodes at the lane's edge
# A lane input, and each gate that a lane output drives, keeps a diode on its net within 20 um.
# repair_design moved some of the old diodes to the new nets with the loads beside them; a pin
# without one gets a new diode, beside a gate on the gate's cell and beside a lane input just
# outside the lane's edge, as the global route stage places them.
set diode_count [llength [add_lane_edge_diodes $block $::rep_prefix]]
puts "repeaters: $diode_count diodes added at the lanes' edges"

# Legalization of the new and resized cells only
fence_strip_cells
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${rep_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# New cells and where they sit
set added 0
set out [open $::env(REPORTS_DIR)/${rep_to}_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
  incr added
}
close $out
puts "repeaters: $added cells added"

# Changed nets
# A changed net loses its wires and gets guides from a global route of the nets without wires. Box
# guides over the pins of the changed nets away from the lanes (flow/common/guides.tcl), which made
# up for the incremental global route's detours, are left out: with them, 21 of the 39 nets left in
# the detailed router's violations after three passes had such boxes, up to 1,400 x 420 um, and the
# router stopped in its pass over tiles of guides (runs top_rep_7 and top_rep_7b).
set changed_nets [changed_nets $before $places]
reroute_globally $changed_nets $::env(REPORTS_DIR)/${rep_to}_congestion.rpt
puts "repeaters: [llength $changed_nets] changed nets"

# Guides that reach into a lane
# Each guide of a changed net that reaches over 40 um inside a lane, where the abstract blocks
# every layer, goes into a report with the net's pins (a probe of this stage up to here found 1,030
# such guides on 65 nets, up to 203 um deep on Metal3 beside the channel, run top_rep_guides_1).
set deep_guides 0
set deep_nets {}
set out [open $::env(REPORTS_DIR)/${rep_to}_lane_guides.txt w]
foreach net $changed_nets {
  foreach guide [$net getGuides] {
    set g [$guide getBox]
    foreach lane $lanes {
      set l [$lane getBBox]
      set x1 [expr {max([$g xMin], [$l xMin])}]
      set y1 [expr {max([$g yMin], [$l yMin])}]
      set x2 [expr {min([$g xMax], [$l xMax])}]
      set y2 [expr {min([$g yMax], [$l yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} continue
      set depth [expr {min($x2 - [$l xMin], [$l xMax] - $x1, $y2 - [$l yMin], [$l yMax] - $y1)}]
      if {$depth <= [dbu 40]} continue
      puts $out [format "%s %s %s depth %.1f guide %.1f %.1f %.1f %.1f pins %s" [$net getName] [$lane getName] \
        [[$guide getLayer] getName] [microns $depth] [microns [$g xMin]] [microns [$g yMin]] [microns [$g xMax]] \
        [microns [$g yMax]] [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
      incr deep_guides
      dict set deep_nets [$net getName] 1
    }
  }
}
close $out
puts "repeaters: $deep_guides guides of [dict size $deep_nets] changed nets reach over 40 um into a lane"

# The detailed route runs in a session of its own (flow/top/route.tcl). In this one, after the
# global route above, it stopped in its fourth pass, the first over tiles of guides, with an error
# from inside the router (vector<bool>::_M_fill_insert, run top_rep_7) and nothing saved; a routing
# session that opens a saved global route passed such passes in every earlier stage.
save_stage $rep_to
