# arf_top timing ECO on the routed top
#
# Starts from the routed top with the lane's current abstract (flow/top/eco_lef.tcl) and its
# extracted parasitics. Slew, capacitance, setup and hold are repaired on those parasitics, the
# supply's via stacks leave the port pins, and only the nets that the repair changed are routed
# again. The antenna rounds follow in a session of their own (flow/top/eco_antenna.tcl).

source flow/common/stage.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/common/eco.tcl
open_stage 5_5_lef.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Extracted parasitics and the built tree
read_extracted_timing 5_5_lef
utl::teeFileBegin $::env(REPORTS_DIR)/5_5_eco_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Supply at the ports
# The supply's via stacks from TopMetal1 down to the rail on the die's edge landed on port pins
# and their wires on Metal2 at the north edge: shorts of VSS with three AXI ports (run
# top_signoff_1). Those stacks come off; each stripe still meets the rails below it.
clear_supply_at_ports 1.5

# Repair
set before [net_connections]
set places [cell_places]
remove_fillers
global_route -start_incremental
# The resizer estimates the nets that it changes from their placement; the others keep their
# extracted parasitics, read again over the estimates. Without an estimate it fell back to wire load
# models, which the kit's libraries do not have (EST-0027), and the global routes rebuilt from the
# saved guides miss pins on some nets, where the estimate from them stopped (RSZ-0074).
estimate_parasitics -placement
read_corner_spefs 5_5_lef
repair_design -slew_margin 10 -cap_margin 10
# Buffer removal stays off: it would take out the channel feedthroughs (flow/top/feedthrough.tcl).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
fence_strip_cells
detailed_placement
check_placement -verbose
utl::teeFileBegin $::env(REPORTS_DIR)/5_5_eco_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Changed nets
# A net whose pins changed, or that reaches a cell that was added, moved or resized, loses its
# wires; the incremental global route gives it new guides and the detailed router routes it. The
# other nets keep their wires.
set changed [changed_nets $before $places]
unroute $changed
puts "eco: wires taken off [llength $changed] changed nets"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_congestion.rpt
place_fill
global_connect
release_congested_guides
eco_detailed_route $::env(REPORTS_DIR)/5_5_eco_drc.rpt -drc_report_iter_step 5
save_stage 5_5_eco_routed
