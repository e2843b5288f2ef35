# arf_lane placement

source flow/common/stage.tcl
open_stage 3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
buffer_ports

# Global placement
global_placement -density 0.65 -routability_driven -timing_driven
estimate_parasitics -placement

# Electrical repair
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place
write_def $::env(RESULTS_DIR)/4_place.def

# Reports
# Clocks are ideal until the tree is built, so slack here is the slow corner's with placement parasitics.
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/4_place.rpt
report_design_area
set summary [cell_summary]
puts [format "cells %d without buffers (%d sequential), %d buffers, %d macros" \
  [dict get $summary cells] [dict get $summary flops] [dict get $summary buffers] [dict get $summary macros]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
utl::teeFileEnd

# Picture
save_image -resolution 1.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(RESULTS_DIR)/4_place.png
