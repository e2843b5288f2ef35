# arf_top hold repair on the routed layout after the second timing ECO
#
# The second ECO (flow/top/eco_extracted.tcl) repairs hold on placement estimates for the nets that
# it changes. Once routed, the register that it moved to a leaf of the clock tree,
# u_cfg_hub.event_pulse[4], read hold -0.038 ns at fast (run top_eco_10), its clock having come
# later than estimated. This stage repairs hold alone on the extracted parasitics of the routed
# layout, legalizes only the cells that it adds, and routes the changed nets inside their pins' box.
# HOLD_FROM and HOLD_TO name the databases.

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/top/electrical.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
set hold_from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "5_8_eco"}]
set hold_to [expr {[info exists ::env(HOLD_TO)] ? $::env(HOLD_TO) : "5_9_hold_routed"}]
open_stage $hold_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics, extracted from the same database in a session of their own (flow/common/extract.tcl)
read_extracted_timing $hold_from
utl::teeFileBegin $::env(REPORTS_DIR)/${hold_to}_before.rpt
report_corner_slack
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# Named buffers one size up
# Sign-off's extraction reads a little more than the flow's: place14358 (sg13g2_buf_1) drove
# 300.3 fF against its 300 fF there (run top_signoff_6) and less here. UPSIZE_CELLS names such cells.
if {[info exists ::env(UPSIZE_CELLS)]} {
  set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  foreach name $::env(UPSIZE_CELLS) {
    set cell [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {![dict exists $steps $master]} {
      error "hold: no larger size for $name ($master)"
    }
    replace_cell $cell [lindex [get_lib_cells */[dict get $steps $master]] 0]
    puts "hold: $name from $master to [dict get $steps $master]"
  }
}
# Later capture at the last setup misses
# After the pin buffers (run top_pins_1) two IFFT rotator outputs, out_data[19] and [20] of
# u_ifft.g_rotate[0].u_rotate, missed setup at slow by 10 and 20 ps on the routed extraction, with
# no hold to repair. LATER_CAPTURE gives a setup margin (ns): each register with a setup miss gets a
# chain of sg13g2_buf_2 (0.1 ns each at slow) in front of its clock pin, as far as 0.05 ns of hold
# at its D input and the margin on its own paths out allow (flow/common/eco.tcl, as the lane's third
# ECO does). With 0.1 ns of hold kept, out_data[19] (0.189 ns of hold) got no stage; the hold repair
# below mends what a chain takes. It acts on the extraction, ahead of the estimates, since
# insert_buffer stops on estimated parasitics.
if {[info exists ::env(LATER_CAPTURE)]} {
  later_capture $::env(LATER_CAPTURE) 0.05 0.1 capture
}
# Setup misses of a round that follows a routing change
# After the repeater stage, three paths missed setup at slow on the routed extraction (run top_rep_8):
# u_ifft.g_stage[4].u_stage.stored[1] by 0.178 ns, its last gate (_72159_, sg13g2_a22oi_1, the
# kit's only size) driving 371 um of wire that the new neighbours took from 74 to 89 fF, and two IFFT
# rotator outputs by 9 ps. BUFFER_PINS names driver pins that get a buffer beside them for all their
# loads; it acts after the extraction is read, so that the new nets are estimated. Upsizing six
# buffers on the rotator paths on those estimates, with their nets routed again inside their pins'
# box, made them worse (out_data[19] from -0.009 to -0.157 ns in the final extraction of run
# top_rep_8), so they are left for a repair on the extraction.
remove_fillers
estimate_parasitics -placement
read_corner_spefs $hold_from
# The new buffers' nets are estimated, as the repair's are.
if {[info exists ::env(BUFFER_PINS)]} {
  set count 0
  foreach pin $::env(BUFFER_PINS) {
    buffer_beside_driver $pin sg13g2_buf_4 setup_buffer_$count
    puts "hold: buffer setup_buffer_$count beside $pin"
    incr count
  }
}
# Electrical misses
# With HOLD_ELECTRICAL set, each net with a pin over its slew or capacitance limit on the
# extraction gets a buffer for its far loads, or beside the memory pin that misses, as the third
# ECO gives them (flow/top/electrical.tcl). BUFFER_PINS named such drivers in the signed-off
# history; on a new layout the misses are found here.
if {[info exists ::env(HOLD_ELECTRICAL)]} {
  repair_electrical
}
utl::teeFileBegin $::env(REPORTS_DIR)/${hold_to}_setup.rpt
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
utl::teeFileEnd
# No margin: with 0.05 ns the repair also took lane port nets with positive slack (run
# top_eco_11, which stopped on cfg_rdata[98] by a lane).
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1 -verbose
fence_strip_cells
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${hold_to}_repaired.rpt
report_corner_slack
utl::teeFileEnd

# Changed nets, routed inside their pins' box
# A pins' box by a lane is no route guide, since the lane's abstract blocks most of it. A changed
# net there keeps the guides that it was routed on, which still hold its pins when its cells were
# only resized in place (place14358's two nets, run top_eco_22).
set changed [changed_nets $before $places]
set lanes [macro_boxes arf_lane]
set boxed {}
set kept {}
# A net that is new here has no guides to keep: by a lane it gets its pins' box too. The buffer that
# BUFFER_PINS put after _77023_, 19 um from lane 0, got none and stayed unrouted (run top_pins_2).
foreach net $changed {
  if {[pins_near_boxes $net [dbu 30] $lanes] && [llength [$net getGuides]] > 0} {
    lappend kept $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend boxed $net
  }
}
box_guides $boxed
unroute $changed
puts "hold: [llength $changed] changed nets routed again, [llength $boxed] inside their pins' box, [llength $kept] by a lane on their old guides"
place_fill
global_connect
eco_detailed_route $::env(REPORTS_DIR)/${hold_to}_drc.rpt
save_stage $hold_to
