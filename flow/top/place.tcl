# arf_top placement

source flow/common/stage.tcl
open_stage 3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
# A 30% capacity reserve on Metal2 to Metal5 makes the congestion estimate
# spread cells the way the detailed router will need later.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_placement -density 0.60 -timing_driven -routability_driven

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legalization
# Repair buffers and cells shared with the spine belong to no group, and the
# legalizer would push any that ended up in the north strip out of its fence,
# by up to a millimetre. Such cells join the fence first.
set block [ord::get_db_block]
set strip [$block findGroup north_strip]
set strip_bottom [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
    $strip addInst $inst
  }
}
detailed_placement
optimize_mirroring

# check_placement fails inside OpenROAD while a region exists, so the fence
# is taken down once the cells are legal.
foreach inst [$strip getInsts] {
  $strip removeInst $inst
}
odb::dbGroup_destroy $strip
odb::dbRegion_destroy [$block findRegion north_strip]
check_placement

# Reports
# Clocks are still ideal, so the slack shows the logic and the port budgets
# but no skew.
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/4_place_report.txt
tee -file $report -quiet { report_design_area }
tee -file $report -append -quiet { report_cell_usage }
set slow [sta::find_scene slow]
set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set summary [format "slow corner, ideal clocks: WNS %.3f ns, TNS %.3f ns" $worst $total]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel
tee -file $report -append -quiet {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
}
tee -file $report -append -quiet {
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew}
}
tee -file $report -append -quiet {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_stage 4_place

# Picture
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
save_image -resolution 2.0 $::env(RESULTS_DIR)/4_place.png
