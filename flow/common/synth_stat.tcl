# Cell count after synthesis, with the buffers that ABC leaves behind counted apart

source flow/common/stage.tcl
read_corners
read_db $::env(RESULTS_DIR)/1_synth.odb
set summary [cell_summary]

set report [open $::env(RESULTS_DIR)/synth_stat.txt w]
puts $report "$::env(DESIGN_NAME) after synthesis"
puts $report [format "%-24s %10d" "cells without buffers" [dict get $summary cells]]
puts $report [format "%-24s %10d" "sequential cells" [dict get $summary flops]]
puts $report [format "%-24s %10d" "buffers" [dict get $summary buffers]]
puts $report [format "%-24s %10d" "macros" [dict get $summary macros]]
puts $report [format "%-24s %10.0f" "cell area (um2)" [dict get $summary cell_area]]
puts $report [format "%-24s %10.0f" "macro area (um2)" [dict get $summary macro_area]]
close $report

puts [exec cat $::env(RESULTS_DIR)/synth_stat.txt]
