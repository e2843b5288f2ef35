# arf_lane floorplan

source flow/common/stage.tcl
open_stage 1_synth.odb
set block [ord::get_db_block]

# Tie cells and synthesis buffers
# Yosys leaves one tie cell per value for the whole block, so each load gets its own first.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Outline
# The core holds the cells and the memories at 54% and keeps the planned 1,480 x 940 um proportions.
# Its sides are whole tracks and rows, so that every mirrored placement of the lane stays on the top's grid.
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$instance_area / 0.54}]
set core_width [expr {0.48 * round(sqrt($core_area * 1480.0 / 940.0) / 0.48)}]
set core_height [expr {3.78 * round($core_area / $core_width / 3.78)}]
set margin_x 10.08
set margin_y 11.34
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source flow/common/tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Memory column
# The weight memory opens downward and the covariance memory upward into one channel for the
# updater and the combiner, and the steering memory opens upward into a second channel for the solver.
set memory RM_IHPSG13_1P_512x64_c2_bm_bist
set weight [find_macro $memory u_wgt_mem]
set covariance [find_macro $memory u_cov_mem]
set steering [find_macro $memory u_steer_mem]

set memory_height [microns [[$weight getMaster] getHeight]]
set channel [expr {($core_top - $core_bottom - 3 * $memory_height) / 2}]
if {$channel < 80} {
  error [format "the core is %.1f um tall, which leaves %.1f um channels between the memories" \
    [expr {$core_top - $core_bottom}] $channel]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set covariance_bottom [expr {$core_bottom + $row_height * round(($memory_height + $channel) / $row_height)}]

place_macro -macro_name [$weight getName] -location [list $core_left [expr {$core_top - $memory_height}]] -orientation R0 -exact
place_macro -macro_name [$covariance getName] -location [list $core_left $covariance_bottom] -orientation MX -exact
place_macro -macro_name [$steering getName] -location [list $core_left $core_bottom] -orientation MX -exact
foreach inst [list $weight $covariance $steering] {
  $inst setPlacementStatus LOCKED
}

# Keep-outs
# Rows stop 10 um short of every memory, which leaves the router room to escape the Metal2 pins
# along the memories' long edges and keeps cells off their outlines.
cut_rows -halo_width_x 10 -halo_width_y 10

# Pins
# The pins sit on the north edge at the east end, where every placement of the lane faces the
# top's spine. Groups run from the east corner westward, and the layers alternate between Metal2
# and Metal4 so that each layer has a pin on every fourth track.
set pin_groups {
  {cfg_* evt_*}
  {clk rst_n}
  {in_*}
  {out_*}
  {scan_* test_mode}
}
set pin_pitch 0.96
set group_gap 4.8
set corner_gap 20.16

set die [$block getDieArea]
set die_top [microns [$die yMax]]
set x [expr {[microns [$die xMax]] - $corner_gap}]
set placed {}
set layers {Metal2 Metal4}
set count 0
foreach patterns $pin_groups {
  set keys {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set index -1
        set base $name
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        lappend keys [list $base $index $name]
        break
      }
    }
  }
  foreach key [lsort -index 0 [lsort -integer -index 1 $keys]] {
    set name [lindex $key 2]
    set layer [lindex $layers [expr {$count % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - 0.5}]] -pin_size {0.2 1.0} -force_to_die_boundary
    lappend placed $name
    set x [expr {$x - $pin_pitch}]
    incr count
  }
  set x [expr {$x - $group_gap}]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports in no pin group: $unplaced"
}

# Report
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "die %.2f x %.2f um, aspect ratio %.3f, %d pins from x = %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $count [expr {$x + $group_gap + $pin_pitch}]]
report_design_area

save_stage 2_floorplan
