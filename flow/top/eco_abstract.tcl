# arf_top third ECO: the lane's current abstract, the end-step clock, recovery and electrical misses
#
# The routed top (5_9_hold) comes back from DEF with the lane's current abstract
# (flow/top/eco_def.tcl, flow/top/eco_lef.tcl), and this stage mends what run top_signoff_5 left:
# - Wires that stand on or beside obstructions that the current abstract has and the old one had
#   not (the check macros, runs top_signoff_5 and top_macros_8) lose their wires and are routed
#   again on their guides. There were none.
# - The IFFT rotators' adder paths, 39 of the 46 setup misses, all start at u_ifft.end_step
#   (up to -0.485 ns), whose own input has 3.27 ns of setup slack and whose paths out have 0.351 ns
#   of hold at fast (probe on 5_10_lef). Its clock is taken from higher up the tree, ADVANCE_NS
#   earlier at slow.
# - Recovery on IFFT stage 4's reset, -0.051 ns, through a chain of sg13g2_buf_1 and sg13g2_buf_2
#   that repair_timing leaves alone. The slowest of them are upsized one step.
# - Electrical misses on routed wires that repair_design sizes by their Steiner estimate: a snapshot
#   dealer net with 5,348 um of wire over a 1,231 um box (800.8 fF on its flop), delay-line memory
#   pins (B_DOUT over 64 fF, A_DIN[13] at 0.643 ns) and two IFFT write-data flops just over 300 fF.
#   A buffer beside the driver takes its far loads, or one beside a memory's input takes that pin.
# Hold repair follows, the new and resized cells alone are legalized, and changed nets away from the
# lanes are routed inside their pins' box (flow/common/guides.tcl). There is no setup repair here:
# see the detailed route below. ECO_FROM and ECO_TO name the databases.

source flow/common/stage.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/top/electrical.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_10_lef"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_10_eco_routed"}]
set advance [expr {[info exists ::env(ADVANCE_NS)] ? $::env(ADVANCE_NS) : 0.5}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics, extracted in the session that wrote the database (flow/top/eco_lef.tcl)
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# Wires against the lane's current obstructions
# The check also names nets whose pin access to the lane stands within spacing of its obstructions
# (15 nets on 5_9_hold against the abstract that it was routed with, and the same 15 on 5_10_lef);
# only nets beyond those that flow/top/eco_def.tcl listed count.
set conflicts_from [expr {[info exists ::env(CONFLICTS_FROM)] ? $::env(CONFLICTS_FROM) : "5_10_route"}]
set file [open $::env(RESULTS_DIR)/$conflicts_from.conflicts]
set accepted [split [string trim [read $file]] \n]
close $file
proc new_conflicts {accepted} {
  lmap net [obstruction_conflicts arf_lane] {
    if {[$net getName] in $accepted} continue
    set net
  }
}
set conflicts [new_conflicts $accepted]
puts "eco: [llength $conflicts] nets against obstructions that the old abstract did not have"

proc find_inst {name} {
  # The database keeps the brackets of a name escaped.
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# A register's clock from higher up the tree
# The tree is walked up from the register's leaf net, buffer by buffer, to the first net whose
# arrival at slow is at least advance plus 0.15 ns (the new buffer and its wire) ahead of the
# register's clock pin and that has room under the kit's fanout limit of 8. An sg13g2_buf_8 beside
# the tree buffer that this net feeds on the register's way then drives the register's clock pin.
proc advance_clock {inst_name advance} {
  set inst [find_inst $inst_name]
  set clock_iterm [$inst findITerm CLK]
  # The arrivals are read from the timer's paths as they stand: bring them up to date first.
  find_timing_paths -path_delay max
  set arrival [pin_arrival [sta_pin $clock_iterm] clk slow]
  set target [expr {$arrival - $advance - 0.15}]
  set net [$clock_iterm getNet]
  set from [[driver_iterm $net] getInst]
  set buffers [buffer_masters]
  set chosen ""
  while {$chosen eq ""} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $buffers} {
      error "clock: no net on [$inst getName]'s clock path is $advance ns ahead"
    }
    set child [$driver getInst]
    set input [$child findITerm A]
    set up [$input getNet]
    set up_arrival [pin_arrival [sta_pin $input] clk slow]
    if {$up_arrival <= $target && [llength [$up getITerms]] < 8} {
      set chosen $up
    }
    set net $up
  }
  lassign [$child getLocation] x y
  $clock_iterm disconnect
  $clock_iterm connect $chosen
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$chosen getName]] \
    -load_pins [sta_pin $clock_iterm] -location [list [microns $x] [microns $y]] \
    -buffer_name advance_buf -net_name advance_net
  find_timing_paths -path_delay max
  puts [format "clock: %s from %s (%.3f ns at slow) to a buffer on %s (%.3f ns), beside %s; now %.3f ns" \
    $inst_name [$from getName] $arrival [$chosen getName] $up_arrival [$child getName] \
    [pin_arrival [sta_pin $clock_iterm] clk slow]]
}
# The end-step register's clock is advanced only where its paths out miss setup at slow.
set end_step [get_cells {u_ifft.end_step$_DFF_PN0_}]
set end_step_slack [worst_slack -path_delay max -from $end_step -corner slow]
if {$end_step_slack < 0} {
  advance_clock {u_ifft.end_step$_DFF_PN0_} $advance
} else {
  puts [format "clock: u_ifft.end_step kept, %.3f ns of setup slack on its paths out" $end_step_slack]
}

# Recovery: the slowest buffers on the worst reset path one size up
# One at a time, the slowest sg13g2_buf_1 or sg13g2_buf_2 on the worst recovery path is upsized
# until that path has 0.05 ns to spare. Every upsized buffer's nets are routed again, and upsizing
# all 16 buffers on the failing paths added to the router's trouble in the IFFT rows (run top_eco_16).
upsize_slowest_buffers {find_timing_paths -path_delay max -path_group asynchronous -corner slow} \
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4} 0.05 10 recovery

# Electrical misses on routed wires (flow/top/electrical.tcl)
repair_electrical

# Hold on the new and resized cells' estimates
# The edits above come first, since insert_buffer stops on estimated parasitics (EST-0104). Nets
# that changed are estimated from placement, the others keep their extracted parasitics. A net
# whose far loads went to a new buffer keeps its old name and so its old parasitics here, and a
# delay-line memory input behind such a net missed hold once routed (-0.460 ns, run top_eco_20), so
# hold is repaired again on this stage's own extraction (flow/top/eco_hold.tcl).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $eco_from
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2 -verbose

# Legalization of the new and resized cells only
fence_strip_cells
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Changed nets and nets against the lane's obstructions
# A changed net gets the incremental global route's guides, or one guide per layer over its pins'
# box where that box, widened by 30 um, meets no lane. A net that only stood against an obstruction
# keeps the guides that it was routed on.
set changed_nets [changed_nets $before $places]
unroute [concat $changed_nets $conflicts]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_to}_congestion.rpt
# Boxes stay within 400 um, as in the detour passes (flow/top/eco_detours.tcl). Wider nets keep
# the global route's guides.
set lanes [macro_boxes arf_lane]
set boxed {}
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lassign [pin_box $net] x1 y1 x2 y2
  if {$x2 - $x1 > [dbu 400] || $y2 - $y1 > [dbu 400]} continue
  if {![pins_near_boxes $net [dbu 30] $lanes]} {
    lappend boxed $net
  }
}
box_guides $boxed
puts "eco: [llength $changed_nets] changed nets, [llength $boxed] of them with guides over their pins' box; [llength $conflicts] nets against the lane's obstructions"
foreach net $changed_nets {
  lassign [pin_box $net] x1 y1 x2 y2
  puts [format "eco: changed %s, %d pins, box %.1f x %.1f um%s" [$net getName] [llength [$net getITerms]] \
    [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]] [expr {$net in $boxed ? ", boxed" : ""}]]
}
place_fill
global_connect
release_congested_guides

# Detailed route
# With setup repair on top of the edits above (87 sizing, buffer and pin-swap changes in the IFFT
# adder rows, runs top_eco_13 to top_eco_16), the router left 76 to 81 violations after its second
# iteration, and in the guide-tile iteration that follows one worker grew past 20 GB and stopped
# (vector::_M_fill_insert). Restarting it in rounds of three iterations did not converge (81 to
# 162), nor did repair on the worst endpoint alone (41 left, runs top_eco_17 and top_eco_18).
# Without setup repair, 29 nets change and the route ends clean (run top_eco_20).
set report $::env(REPORTS_DIR)/${eco_to}_drc.rpt
eco_detailed_route $report
save_stage $eco_to
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  error "eco: $violations routing violations left"
}
# Only the nets that stood against new obstructions are judged here. Other rerouted nets can now
# come within spacing of an obstruction where they reach a lane pin, as the accepted ones do, and
# the router has already checked them against this abstract (5 such nets on top_rebuild_10 and
# top_rebuild_11, with 0 routing violations).
set after [new_conflicts $accepted]
set left [lmap net $after {
  if {$net ni $conflicts} continue
  set net
}]
puts "eco: [expr {[llength $after] - [llength $left]}] rerouted nets within spacing of the lane's obstructions: [lmap net $after {$net getName}]"
if {[llength $left]} {
  error "eco: [llength $left] nets still against the lane's obstructions: [lmap net [lrange $left 0 20] {$net getName}]"
}
