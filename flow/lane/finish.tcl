# arf_lane final database, netlist and reports

source flow/common/stage.tcl
source flow/lane/timing_report.tcl
# FINISH_FROM names another stage's database, to finish a lane whose ECO has not run.
open_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_6_eco.odb"}]
global_connect

# Outline
# The floorplan leaves 10.08 um beyond the core on both sides. The east margin carries no cell,
# pin or wire, so the die's east edge moves in to 8.16 um (17 sites) past the core. That keeps
# the lane, and the top that two lane widths and the channel set, inside their die area goals.
# Anything placed or routed beyond the new edge stops the stage.
set block [ord::get_db_block]
set die [$block getDieArea]
set east_edge [expr {[[$block getCoreArea] xMax] + round([ord::microns_to_dbu 8.16])}]
set beyond {}
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMax] > $east_edge} {
    lappend beyond "cell [$inst getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] > $east_edge} {
        lappend beyond "pin [$bterm getName]"
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $east_edge} {
        lappend beyond "supply [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[$path_shape cget -shape] xMax] > $east_edge} {
        lappend beyond "wire [$net getName]"
      }
    }
  }
}
if {[llength $beyond]} {
  set beyond [lsort -unique $beyond]
  error "[llength $beyond] objects beyond the east edge at [microns $east_edge] um: [lrange $beyond 0 9]"
}
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] $east_edge [$die yMax]
$block setDieArea $outline
puts [format "die %.2f x %.2f um" [microns [expr {$east_edge - [$die xMin]}]] [microns [$die dy]]]

# Recoded register names
# Yosys's FSM pass recoded the multiplier's 3-bit init_group register into four one-hot flops and
# named them, and their outputs, after bits 1 to 4 of the output that the register drives,
# u_solver.u_cmac.acc_init_group; the sign-off rtl check then paired bits 1 and 2 with the binary
# register's bits of the same names and found 50 registers different (runs lane_signoff_2 and
# lane_signoff_3). The four flops and their output nets take the name acc_init_onehot, which no
# RTL signal has, here and in the scan chain list. Synthesis with -nofsm keeps the register binary
# under the RTL's names; that waits for the lane's next layout.
set chain_names {}
foreach bit {1 2 3 4} {
  set inst [$block findInst "u_solver.u_cmac.acc_init_group\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no recoded flop u_solver.u_cmac.acc_init_group\[$bit\]"
  }
  set net [[$inst findITerm Q] getNet]
  $inst rename "u_solver.u_cmac.acc_init_onehot\\\[$bit\\\]\$_DFF_P_"
  $net rename "u_solver.u_cmac.acc_init_onehot\\\[$bit\\\]"
  puts "names: [$inst getName], output [$net getName]"
  lappend chain_names "u_solver.u_cmac.acc_init_group\[$bit\]\$_DFF_P_" \
    "u_solver.u_cmac.acc_init_onehot\[$bit\]\$_DFF_P_"
}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chain_text [string map $chain_names [read $chain_file]]
close $chain_file
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts -nonewline $chain_file $chain_text
close $chain_file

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
utl::teeFileBegin $::env(REPORTS_DIR)/6_final.rpt
report_design_area
set summary [cell_summary]
puts [format "cells %d without buffers (%d sequential), %d buffers, %d macros" \
  [dict get $summary cells] [dict get $summary flops] [dict get $summary buffers] [dict get $summary macros]]
report_corner_slack
report_clock_arrivals {u_wgt_port.u_wgt_mem.u_macro u_cov_port.u_cov_mem.u_macro u_steer_port.u_steer_mem.u_macro}
report_clock_skew
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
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
save_image -resolution 1.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(RESULTS_DIR)/6_final.png
