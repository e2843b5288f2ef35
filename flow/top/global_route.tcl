# arf_top global routing and antenna repair

source flow/common/stage.tcl
source flow/top/timing_report.tcl
open_stage 5_2_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Layers
# Crowding Metal2 slows the detailed router most, so the lower layers give up more of their
# capacity to the global router than the upper ones.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Repair cells in the north strip join its fence, or the legalizer pushes them out.
set strip [$block findGroup north_strip]
set strip_bottom [[lindex [[$block findRegion north_strip] getBoundaries] 0] yMin]
proc fence_strip_cells {} {
  global block strip strip_bottom
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lindex [$inst getLocation] 1] >= $strip_bottom} {
      $strip addInst $inst
    }
  }
}

# Lane edge diodes
# The lane's abstract has no antenna values, so a net that crosses its edge can break the rule in
# the GDS while check_antennas passes. Each lane input gets a diode beside its pin, and each gate
# input that a lane output drives gets one beside its cell.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master lane_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}
set lane_inputs 0
set lane_loads 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "arf_lane"} continue
  set lane_box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # The pins sit on the lane's edge toward the spine, so the diode goes just outside it.
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMax] >= [$lane_box yMax]} {
        set y [expr {[$lane_box yMax] + [dbu 2.0]}]
      } else {
        set y [expr {[$lane_box yMin] - [dbu 6.0]}]
      }
      add_diode $net $x $y
      incr lane_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        add_diode $net {*}[$inst getLocation]
        incr lane_loads
      }
    }
  }
}
puts "lane edge diodes: $lane_inputs at lane inputs, $lane_loads at gates that lanes drive"
global_connect
fence_strip_cells
detailed_placement
check_placement -verbose

# Global routing
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion.rpt -verbose

# Repair with routing estimates
# Slew, capacitance, setup and hold are repaired on global-route parasitics with propagated clocks
# and the port budgets read against the built tree. The changed nets are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
fence_strip_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30 -verbose
global_route -start_incremental
fence_strip_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_congestion_repair_timing.rpt

# Antenna repair
repair_antennas sg13g2_antennanp -iterations 5
fence_strip_cells
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_3_antennas.rpt
save_stage 5_3_grt

# Reports
# The estimator skips the wires of ideal clocks, and the port budgets count from the registers'
# mean arrival, so the clocks are propagated before the estimate and the SDC is read again after it.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set clock_slew [clock_slew_lines]
utl::teeFileBegin $::env(REPORTS_DIR)/5_3_grt.rpt
report_design_area
set summary [cell_summary]
puts [format "cells %d without buffers (%d sequential), %d buffers, %d macros" \
  [dict get $summary cells] [dict get $summary flops] [dict get $summary buffers] [dict get $summary macros]]
report_corner_slack
report_clock_arrivals
puts [join $clock_slew \n]
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
