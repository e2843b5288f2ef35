# Electrical violations and slack on placement estimates alone, one database (PROBE_STEM) a session
source flow/common/stage.tcl
source flow/top/timing_report.tcl
set stem $::env(PROBE_STEM)
open_stage $stem.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/check_$stem.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
