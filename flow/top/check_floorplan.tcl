# arf_top floorplan rules, checked on a database

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set failures 0

proc report {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}

proc centre_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {box} {
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Die
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
report [expr {$aspect <= 1.4}] "die $die_width x $die_height um, aspect ratio [format %.2f $aspect] <= 1.4"
set centre_x [centre_x $die]
set band_y [centre_y $die]

# Lanes
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} continue
  set box [$inst getBBox]
  set side [expr {[centre_x $box] < $centre_x ? "west" : "east"}]
  set level [expr {[centre_y $box] < $band_y ? "lower" : "upper"}]
  dict lappend lanes "$level-$side" $inst
}
set lane_orientations {lower-west R0 lower-east MY upper-west MX upper-east R180}
dict for {quadrant orientation} $lane_orientations {
  if {![dict exists $lanes $quadrant] || [llength [dict get $lanes $quadrant]] != 1} {
    report 0 "one lane in the $quadrant quadrant"
    continue
  }
  set inst [dict get $lanes $quadrant]
  report [expr {[$inst getOrient] eq $orientation}] \
    "[$inst getName] $quadrant placed [$inst getOrient], planned $orientation"
}

# Lane channels and pin clusters
if {[dict size $lanes] == 4} {
  set lower_west [[dict get $lanes lower-west] getBBox]
  set lower_east [[dict get $lanes lower-east] getBBox]
  set upper_west [[dict get $lanes upper-west] getBBox]
  set upper_east [[dict get $lanes upper-east] getBBox]
  foreach {level west east} [list lower $lower_west $lower_east upper $upper_west $upper_east] {
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    report [expr {$gap >= 0 && $gap <= 40.0}] "$level lanes $gap um apart, at most 40 um"
  }
  set spine_bottom [expr {max([$lower_west yMax], [$lower_east yMax])}]
  set spine_top [expr {min([$upper_west yMin], [$upper_east yMin])}]
  report [expr {$spine_top > $spine_bottom}] \
    "spine [microns $spine_bottom] to [microns $spine_top] um between the lanes"
  set band_y [expr {($spine_bottom + $spine_top) / 2}]
  dict for {quadrant inst} $lanes {
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      lappend pin_x [centre_x $box]
      lappend pin_y [centre_y $box]
    }
    set cluster_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    lappend lane_pin_ranges [list [tcl::mathfunc::min {*}$pin_x] [tcl::mathfunc::max {*}$pin_x]]
    set cluster_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
    set lane_box [$inst getBBox]
    set tolerance [ord::microns_to_dbu 2.0]
    set on_spine [expr {abs($cluster_y - $spine_bottom) < $tolerance || abs($cluster_y - $spine_top) < $tolerance}]
    set inward [expr {abs($cluster_x - $centre_x) < abs([centre_x $lane_box] - $centre_x)}]
    report [expr {$on_spine && $inward}] \
      "[$inst getName] pins at ([microns $cluster_x], [microns $cluster_y]) face the spine toward the die centre"
  }
}

# North strip fence
set region [$block findRegion north_strip]
if {$region eq "NULL" || [$block findGroup north_strip] eq "NULL"} {
  report 0 "north strip fence for the AXI logic"
} else {
  set strip [lindex [$region getBoundaries] 0]
  set members [llength [[$block findGroup north_strip] getInsts]]
  set above_lanes [expr {![info exists upper_west] || [$strip yMin] >= max([$upper_west yMax], [$upper_east yMax])}]
  report [expr {$members > 0 && $above_lanes && [$strip yMax] == [$die yMax]}] \
    "north strip fence from [microns [$strip yMin]] um holds $members cells"
}

# Delay-line macros
# Two at each end, side by side below the band with their pins up, so that no
# two face each other across the band and the spine's north part runs free:
# the outer one at least 15 um from the die edge, the inner one at least 25 um
# clear of the lanes' pin clusters, and at most 5 um between the two, so that
# no row lies between them.
set delay_plan {u_delay512 west u_delay256 west u_delay128 east u_delay64 east}
set delay_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  if {![regexp {u_delay[0-9]+} [$inst getName] line] || ![dict exists $delay_plan $line]} {
    report 0 "[$inst getName] is a planned delay line"
    continue
  }
  set box [$inst getBBox]
  dict set delay_boxes $line $box
  set end [dict get $delay_plan $line]
  report [expr {($end eq "west") == ([centre_x $box] < $centre_x)}] "$line at the $end end"
  set setback [microns [expr {min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax])}]]
  report [expr {$setback >= 15.0}] "$line $setback um from the die edge, at least 15 um"
  if {[info exists lane_pin_ranges]} {
    set clearance inf
    foreach range $lane_pin_ranges {
      lassign $range low high
      set gap [expr {max($low - [$box xMax], [$box xMin] - $high)}]
      set clearance [expr {min($clearance, $gap)}]
    }
    report [expr {$clearance >= [ord::microns_to_dbu 25.0]}] \
      "$line [microns $clearance] um clear of the lanes' pin clusters, at least 25 um"
  }
  if {[info exists spine_bottom]} {
    report [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}] "$line inside the spine"
  }
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_low [$pin_box yMin]
    lappend pin_high [$pin_box yMax]
  }
  if {[centre_y $box] < $band_y} {
    set faces_band [expr {[tcl::mathfunc::max {*}$pin_high] == [$box yMax]}]
    set position "below the band, pins up"
  } else {
    set faces_band [expr {[tcl::mathfunc::min {*}$pin_low] == [$box yMin]}]
    set position "above the band, pins down"
  }
  report $faces_band "$line $position"
}
foreach {first second} {u_delay512 u_delay256 u_delay128 u_delay64} {
  if {![dict exists $delay_boxes $first] || ![dict exists $delay_boxes $second]} {
    report 0 "$first and $second both placed"
    continue
  }
  set first_box [dict get $delay_boxes $first]
  set second_box [dict get $delay_boxes $second]
  set below [expr {[centre_y $first_box] < $band_y && [centre_y $second_box] < $band_y}]
  report $below "$first and $second both below the band"
  set gap [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]
  report [expr {$gap >= 0 && $gap <= [ord::microns_to_dbu 5.0]}] \
    "$first and $second side by side, [microns $gap] um apart, at most 5 um"
}

# Pins
set pin_edges {
  west {clk rst_n snap_data* snap_first snap_valid snap_ready scan_en test_mode scan_in*}
  east {dma_* scan_out*}
  north {aclk aresetn s_axi_* irq}
}
set max_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set pins_on_edge [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set edge $side }
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq "" || ![llength $bpins]} {
    report 0 "$name has a planned edge and a pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  switch $edge {
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
  }
  set level [[$box getTechLayer] getRoutingLevel]
  if {!$on_edge || $level < 2 || $level > $max_level} {
    report 0 "$name on the $edge edge, [[$box getTechLayer] getName]"
  } else {
    dict incr pins_on_edge $edge
  }
}
dict for {edge count} $pins_on_edge {
  report 1 "$count pins on the $edge edge"
}

# Routing layers
set max_routing [$block getMaxRoutingLayer]
report [expr {$max_routing > 0 && $max_routing <= $max_level}] "signal routing up to routing level $max_routing, Metal5 is $max_level"

if {$failures} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: all passed"
