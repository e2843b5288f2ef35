# Repeaters for the lanes' pin budgets on the routed top, judged at placement (run top_rep_probe_1)
source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
open_stage 5_14_hold.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
read_extracted_timing 5_14_hold
utl::teeFileBegin $::env(REPORTS_DIR)/rep_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

set places [cell_places]
remove_fillers
estimate_parasitics -placement
read_corner_spefs 5_14_hold
repair_design -slew_margin 10 -cap_margin 10 -verbose
fence_strip_cells
legalize_changed $places
check_placement -verbose
estimate_parasitics -placement
read_corner_spefs 5_14_hold
utl::teeFileBegin $::env(REPORTS_DIR)/rep_after.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# New cells and where they sit
set out [open $::env(REPORTS_DIR)/rep_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} continue
  set loc [$inst getLocation]
  puts $out "$name [[$inst getMaster] getName] [expr {[lindex $loc 0] / 1000.0}] [expr {[lindex $loc 1] / 1000.0}]"
}
close $out
puts "probe: [llength [lmap inst [$block getInsts] {expr {[dict exists $places [$inst getName]] ? [continue] : 1}}]] cells added"
save_stage 5_15_rep_placed
