# arf_top fourth ECO: useful skew at the IFFT's last setup misses, faster buffers on a read-address
# chain, one capacitance miss
#
# top_signoff_7 left 30 setup misses (down to -0.309 ns) and one pin over its capacitance limit.
# The probes on top_final_6 read every miss from a handful of registers, and each fix below is a
# clock or buffer change on a few nets, since wider repair in the IFFT rows stalled the detailed
# router in runs top_eco_13 to top_eco_18. ECO_FROM and ECO_TO name the databases; SKEW_PLAN_ONLY
# stops ahead of legalization, with the estimates reported.

source flow/common/stage.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_11_hold"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_12_skew_routed"}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# Launch earlier
# The rotators' worst paths start at the lowest product bits, which have over 5 ns of setup slack
# on their own inputs. A buffer beside the step gate drives their clock pins. Placed at the
# registers instead, its wire loaded the gate's sg13g2_slgcp_1 with 93 fF, and the whole branch
# came 0.4 ns later (run top_eco_23).
set rotate_link u_ifft.u_rotate_link
set rotate_first u_ifft.g_rotate\[0\].u_rotate
set product_low {product_b[0] product_b[1] product_b[2] product_b[3]}
tap_gate $rotate_link.u_step_gate.u_gate/GCLK [lmap bit $product_low { register $rotate_link.$bit }] \
  sg13g2_buf_8 skew_link_tap
tap_gate $rotate_first.u_step_gate.u_gate/GCLK [lmap bit $product_low { register $rotate_first.$bit }] \
  sg13g2_buf_8 skew_first_tap

# Later capture
# Capture registers whose hold at fast has room for the added delay (probe on top_final_6).
foreach {prefix bits masters name} $::env(SKEW_DELAYS) {
  delay_flops [lmap bit $bits { register $prefix$bit }] $masters $name
}

# Faster buffers on a chain
# Placement's buffering left IFFT stage 4's read address on chains of up to ten sg13g2_buf_1 and
# sg13g2_buf_2, each driving part of the 32-word read multiplexer (4.4 ns from the address
# register to stored[1]). The tree has 89 buffers and 543 loads, so it is kept, and the slowest
# buffer on the worst path to the endpoint goes one size up at a time until the path has margin.
foreach {flop margin} $::env(SKEW_CHAINS) {
  set endpoint [get_pins [register $flop]/D]
  upsize_slowest_buffers [list find_timing_paths -path_delay max -to $endpoint -corner slow] \
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8} $margin 12 chain
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -corner slow] 0]
  puts [format "chain: %s at %.3f ns" [get_full_name $endpoint] [get_property $path slack]]
}

# Capacitance
# Sign-off read 64.14 fF on the delay-line memory's B_DOUT[11] against its 64 fF (top_signoff_7),
# on a single load 270 um away with 0.3 ns of setup slack. A buffer beside the pin drives the wire.
buffer_beside_driver u_ifft.u_delay256.u_macro/B_DOUT\[11\] sg13g2_buf_4 eco_drive_dout11

# Estimates for the new nets, extraction for the rest
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_edits.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd
if {[info exists ::env(SKEW_PLAN_ONLY)]} {
  exit
}

# Hold on the estimates
# The scan inputs behind the advanced registers lose their hold margin at fast; the repair puts
# delay on those paths. Hold is repaired again on this stage's own extraction (flow/top/eco_hold.tcl).
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1 -verbose

# Legalization of the new and resized cells only
fence_strip_cells
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Changed nets
# Nets away from the lanes whose pins' box is at most 400 um wide are routed inside that box; the
# others take the incremental global route's guides.
set changed_nets [changed_nets $before $places]
unroute $changed_nets
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_to}_congestion.rpt
set boxed [nets_for_box_guides $changed_nets [dbu 400]]
box_guides $boxed
puts "eco: [llength $changed_nets] changed nets, [llength $boxed] of them with guides over their pins' box"
place_fill
global_connect
release_congested_guides

# Detailed route
set report $::env(REPORTS_DIR)/${eco_to}_drc.rpt
detailed_route -output_drc $report -verbose 1
save_stage $eco_to
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations} {
  error "eco: $violations routing violations left"
}
