# arf_top final database, netlist and reports

source flow/common/stage.tcl
source flow/top/supply.tcl
source flow/top/timing_report.tcl
open_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_11_hold"}].odb
ensure_supply_connections
global_connect

# Outputs
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2}

# Extraction
extract_corners 6_final
read_corner_spefs 6_final
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Reports
set clock_slew [clock_slew_lines]
utl::teeFileBegin $::env(REPORTS_DIR)/6_final.rpt
report_design_area
set summary [cell_summary]
puts [format "cells %d without buffers (%d sequential), %d buffers, %d macros" \
  [dict get $summary cells] [dict get $summary flops] [dict get $summary buffers] [dict get $summary macros]]
report_corner_slack
report_clock_arrivals
puts [join $clock_slew \n]
report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
utl::teeFileEnd

# Scan chain trace
# Repair puts buffers into the chains, so each link is followed through buffers and delay cells
# from one scan input pin to the next, and the order must match the stitched one.
proc scan_successor {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
    set output [[$iterm getInst] findITerm X]
    if {[$output getNet] eq "NULL"} continue
    set found [scan_successor [$output getNet]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set stitched {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set stitched $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend stitched $chain [string trim $line]
  }
}
close $chain_file

set block [ord::get_db_block]
set broken 0
dict for {chain expected} $stitched {
  set traced {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    lassign [scan_successor $net] kind item
    if {$kind ne "flop"} break
    lappend traced [string map {\\ {}} [$item getName]]
    set net [[$item findITerm Q] getNet]
  }
  set complete [expr {$kind eq "port" && $item eq "scan_out\[$chain\]" && $traced eq $expected}]
  puts [format "scan chain %d: %d flops traced from scan_in to %s, %s" $chain [llength $traced] \
    [expr {$kind eq "port" ? $item : "a dead end"}] [expr {$complete ? "as stitched" : "NOT as stitched"}]]
  if {!$complete} {
    incr broken
  }
}
if {$broken} {
  error "$broken scan chains differ from scan_chains.txt"
}

# Picture
save_image -resolution 2.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(RESULTS_DIR)/6_final.png
