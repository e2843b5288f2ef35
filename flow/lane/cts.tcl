# arf_lane clock tree and timing repair

source flow/common/stage.tcl
source flow/lane/timing_report.tcl
open_stage 5_1_scan.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set sdc $::env(SDC_FILE)

# The functional constraints hold scan_en low, which would leave the shift paths out of hold
# repair, so we free it after every reading of the SDC.
unset_case_analysis [get_ports scan_en]

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks
# and the long trunks get a buffer every 100 um.
# The tree builder puts the 77 clock gates on the memories' tree. With its default cluster diameter
# one leaf buffer drove gates up to 334 um apart: 0.47 pF, 0.71 ns of slew at a gate's clock pin
# and 0.37 ns of wire delay after routing (run lane_final_1). Clusters of at most 4 gates within
# 100 um keep those leaf nets short.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
  -repair_clock_nets
detailed_placement

# The estimator skips the wires of ideal clocks, so the clocks are propagated before it runs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Propagated clocks and port budgets
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]

# Early memory clocks
# The memories' read paths need their clock about 0.3 ns ahead of the registers' mean arrival.
# The tree builder balances them with the registers and ignores pin latencies, so each memory
# clock pin moves up its own branch to the tree net that comes closest, with a buffer of its own
# (0.18 ns with its wire at the slow corner). The branch left behind loses its buffers.
# insert_buffer stops on the estimated parasitics here (EST-0104), and the timer's connect_pin
# drops the memory's timing checks, so these edits are made in the database.
set memory_advance 0.3
set buffer_delay 0.18
set memory_buffer sg13g2_buf_4
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrivals clk slow] * 1e9}]
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $memory_advance}]
foreach memory [list u_wgt_port.u_wgt_mem u_cov_port.u_cov_mem u_steer_port.u_steer_mem] {
  set inst [$block findInst $memory.u_macro]
  set clock_iterm [$inst findITerm A_CLK]
  set leaf [$clock_iterm getNet]
  set leaf_name [$leaf getName]

  set chosen $leaf
  set best_error inf
  set net $leaf
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set error [expr {abs([slow_arrival $driver_pin] + $buffer_delay - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set chosen $net
    }
    set input [[$driver getInst] findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  if {$chosen eq $leaf} {
    puts "$memory stays on [$leaf getName]"
    continue
  }

  set pin_box [$clock_iterm getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set buffer_name ${memory}_clock_buffer
  $clock_iterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_buffer] $buffer_name]
  set clock_net [odb::dbNet_create $block ${memory}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm X] connect $clock_net
  $clock_iterm connect $clock_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED

  set net $leaf
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    set net $upstream
  }
  puts "$memory moved from $leaf_name to [$chosen getName]"
}
detailed_placement
estimate_parasitics -placement

# The port budgets count from the registers' mean arrival, which the memory moves can shift a little.
read_constraints $sdc
unset_case_analysis [get_ports scan_en]

# Timing repair
# Hold repair at the memories' data inputs needs room, so hold gets a margin and a larger share of new buffers.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_2_cts

# Reports
set memories {u_wgt_port.u_wgt_mem.u_macro u_cov_port.u_cov_mem.u_macro u_steer_port.u_steer_mem.u_macro}
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/5_2_cts.rpt
report_design_area
set summary [cell_summary]
puts [format "cells %d without buffers (%d sequential), %d buffers, %d macros" \
  [dict get $summary cells] [dict get $summary flops] [dict get $summary buffers] [dict get $summary macros]]
report_corner_slack
report_clock_arrivals $memories
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
