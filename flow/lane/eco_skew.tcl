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

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? 1e9 : $worst}
}

# Later capture where each register's window allows
# The chain takes 0.1 ns a sg13g2_buf_2 at slow (two gave 0.20 ns in run top_eco_24). Each
# register keeps 0.1 ns of hold at its D input in both corners and setup_margin on its paths out.
set setup_margin 0.08
set hold_keep 0.1
set stage_delay 0.1
set plan [dict create]
set skipped 0
# A path object lives only until the next search, so the endpoints are read out first.
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 \
    -endpoint_path_count 1 -corner slow] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach entry $endpoints {
  lassign $entry endpoint_name setup
  if {[lindex [split $endpoint_name /] end] ne "D"} continue
  set endpoint [get_pins $endpoint_name]
  set register [get_cells -of_objects $endpoint]
  set hold [expr {min([worst_slack -path_delay min -to $endpoint -corner fast],
                      [worst_slack -path_delay min -to $endpoint -corner slow])}]
  set out [worst_slack -path_delay max -from $register -corner slow]
  set need [expr {$setup_margin - $setup}]
  set room [expr {min($hold - $hold_keep, $out - $setup_margin)}]
  set stages [expr {int(ceil(min($need, $room) / $stage_delay - 1e-6))}]
  if {$stages * $stage_delay > $room} {
    incr stages -1
  }
  puts [format "skew: %s setup %.3f, hold %.3f, out %.3f: %d stages" [get_full_name $endpoint] $setup $hold \
    $out $stages]
  if {$stages < 1} {
    incr skipped
    continue
  }
  dict lappend plan $stages [get_full_name $register]
}
dict for {stages registers} $plan {
  delay_flops $registers [lrepeat $stages sg13g2_buf_2] skew_$stages
}
puts "skew: [tcl::mathop::+ {*}[lmap registers [dict values $plan] {llength $registers}]] registers later, $skipped left"

# A buffer for a slow register's long net
# u_solver.u_normalize_second.result[1], an sg13g2_sdfrbpq_1, drives 259 fF in 1.24 ns, and its
# slew of 1.34 ns costs the next gate 0.87 ns, on the paths into the factor registers. An
# sg13g2_buf_8 beside it takes the net. The new net gets the old one's guides, since a pins' box
# over a memory is no route guide here (see the routing below).
proc buffer_with_guides {pin master name} {
  set driver [db_pin $pin]
  set net [$driver getNet]
  set guides [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isJumper] [$guide isConnectedToTerm]
  }]
  buffer_beside_driver $pin $master $name
  set loads [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    error "eco: $pin drives [llength $loads] pins after its buffer"
  }
  set buffer_output [[[lindex $loads 0] getInst] findITerm X]
  set new_net [$buffer_output getNet]
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 jumper at_term
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set copy [odb::dbGuide_create $new_net $layer $via_layer $box 0]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $at_term
  }
  puts "eco: $pin through a buffer, [llength $guides] guides copied to [$new_net getName]"
}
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
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
    -corner slow] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint_name $endpoints {
  set endpoint [get_pins $endpoint_name]
  # A path with no cell left to upsize stays as it is, and the report below shows it.
  if {[catch {upsize_slowest_buffers [list find_timing_paths -path_delay max -to $endpoint -corner slow] \
      $steps $setup_margin 3 faster} message]} {
    puts $message
  }
}

# Estimates for the new nets, extraction for the rest
remove_fillers
estimate_parasitics -placement
read_corner_spefs $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_edits.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd
if {[info exists ::env(SKEW_PLAN_ONLY)]} {
  exit
}

# Hold, and legalization of the new cells only
# Sign-off's extraction read the lane's fast hold up to 0.05 ns below the flow's (lane_signoff_5:
# -0.010 ns on u_steer_port.cfg_rdata[18], where the flow read +0.040 ns), so SKEW_HOLD_MARGIN can
# ask for more than the default. A second round with 0.08 ns added 71 buffers, and its route was
# stopped with 60 shorts over the memories (run lane_eco_15).
set hold_margin [expr {[info exists ::env(SKEW_HOLD_MARGIN)] ? $::env(SKEW_HOLD_MARGIN) : 0.03}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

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
