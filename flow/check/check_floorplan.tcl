# Floorplan and scan targets of the lane

source flow/common/stage.tcl
source flow/check/judge.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Utilization at floorplan
set floorplan_odb [env_or FLOORPLAN_ODB $::env(RESULTS_DIR)/2_floorplan.odb]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set floorplan_block [[$floorplan getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_box [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([$core_box dx] * double([$core_box dy]) / $dbu / $dbu)}]
judge [expr {abs($utilization - 54.0) <= 3.0}] "utilization at floorplan" \
  [format "%.1f%% of the core (54 +-3), %s" $utilization [file tail $floorplan_odb]]

# Placed lane
read_corners
read_db [env_or PLACED_ODB $::env(RESULTS_DIR)/4_place.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set ratio [expr {max($width, $height) / min($width, $height)}]
judge [expr {$ratio <= 1.6}] "aspect ratio" [format "%.2f x %.2f um, %.3f (at most 1.6)" $width $height $ratio]

# Memory column
set memory RM_IHPSG13_1P_512x64_c2_bm_bist
set weight [find_macro $memory u_wgt_mem]
set covariance [find_macro $memory u_cov_mem]
set steering [find_macro $memory u_steer_mem]
foreach {inst orientation} [list $weight R0 $covariance MX $steering MX] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set west [expr {[$box xMin] == [$core xMin]}]
  judge [expr {$inside && $west && [$inst getOrient] eq $orientation}] "macro [$inst getName]" \
    "[$inst getOrient] (planned $orientation), inside the core $inside, flush west $west"
}
set order [expr {[[$steering getBBox] yMax] < [[$covariance getBBox] yMin] && [[$covariance getBBox] yMax] < [[$weight getBBox] yMin]}]
set edges [expr {[[$weight getBBox] yMax] == [$core yMax] && [[$steering getBBox] yMin] == [$core yMin]}]
judge [expr {$order && $edges}] "memory column" "steering, covariance, weight from south to north $order, on the core's edges $edges"

# Keep-outs
# Rows and cells must stay at least 10 um clear of every memory, for the pin escape and the channel routing.
set keepout [dbu 10.0]
foreach inst [list $weight $covariance $steering] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  set rows 0
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < $x2 && $x1 < [$rect xMax] && [$rect yMin] < $y2 && $y1 < [$rect yMax]} {
      incr rows
    }
  }
  set cells 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set rect [$other getBBox]
    if {[$rect xMin] < $x2 && $x1 < [$rect xMax] && [$rect yMin] < $y2 && $y1 < [$rect yMax]} {
      incr cells
    }
  }
  judge [expr {$rows == 0 && $cells == 0}] "keep-out [$inst getName]" "$rows rows and $cells cells within 10 um"
}

# Pins
set column_east [[$weight getBBox] xMax]
set strays {}
set high {}
set supply {}
set signal_pins 0
set max_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply [[$box getTechLayer] getName]
      }
    }
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend strays "[$bterm getName] (unplaced)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax] || [$box xMin] <= $column_east} {
        lappend strays [$bterm getName]
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge [expr {[llength $strays] == 0}] "signal pins" \
  "[expr {$signal_pins - [llength $strays]}] of $signal_pins on the north edge east of the memories [lrange $strays 0 9]"
judge [expr {[llength $high] == 0}] "pin layers" "[llength $high] signal pins above Metal5 [lrange $high 0 9]"
set supply [lsort -unique $supply]
judge [expr {$supply eq "TopMetal1"}] "supply pins" "on {$supply} (TopMetal1)"

# Routing layers
set max_setting [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge [expr {$max_setting <= $max_level}] "routing layers" "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal5 at most)"

# Scan
set plain [plain_flops]
set flops [llength [all_registers -edge_triggered -cells]]
judge [expr {[llength $plain] == 0 && $flops > 0}] "scan flops" \
  "[expr {$flops - [llength $plain]}] of $flops flops are scan flops [lrange $plain 0 9]"
set chains [llength [get_ports -quiet {scan_in[*]}]]
set outputs [llength [get_ports -quiet {scan_out[*]}]]
set controls [llength [get_ports -quiet {scan_en test_mode}]]
judge [expr {$chains == 8 && $outputs == 8 && $controls == 2}] "scan ports" \
  "$chains scan inputs, $outputs scan outputs, $controls test controls (8, 8 and 2)"

verdict "floorplan checks"
