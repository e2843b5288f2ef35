# arf_lane timing ECO on the routed lane

source flow/common/stage.tcl
source flow/lane/timing_report.tcl
open_stage 5_4_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The extraction runs in a session of its own, since it drops the router's patches from the
# database it reads.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
read_corner_spefs 5_4_route
utl::teeFileBegin $::env(REPORTS_DIR)/5_5_eco_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Net signatures
# A net whose pins changed, or whose cells moved or changed size, loses its wires so the router
# routes it again. Every other net keeps its wiring.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
detailed_placement

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_congestion.rpt

# Routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_antennas.rpt
save_stage 5_5_eco
