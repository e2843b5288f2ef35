# Routing steps that the top's route and antenna stages share

# Fill
# Decap cells are left out, and the fill goes in ahead of the router, which then sees it as it is.
# The channel between the upper lanes has no rails, so it gets no fill.
proc place_fill {} {
  set block [ord::get_db_block]
  set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
  set lane_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "arf_lane"} continue
    $inst getBBox
  }]
  set upper_lane_y [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMin }]]
  set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
  set channel_left [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMax }]]
  set channel_right [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMin }]]
  filler_placement $fill_cells
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] x y
    if {$x >= $channel_left && $x < $channel_right && $y >= $upper_lane_y && $y < $lane_top} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed cells taken out of the upper channel"
}

# Antenna diodes at the gates
# repair_antennas legalizes its own diodes, and for the channel's long feedthrough nets it put them
# beside the driving buffer in the crowded rows above the channel, where one found no row (DPL-0036,
# runs top_route_1 and top_route_2). Here each gate pin that the check reports gets a diode that
# starts at the gate's own origin and joins the gate's group; the detailed placer then legalizes
# them all. Returns the number of diodes added.
proc add_antenna_diodes {report round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set file [open $report]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  set added 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna diodes: no instance for pin $pin in $report"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna diodes: pin $pin has no net"
    }
    set diode [odb::dbInst_create $block $master antenna_diode_${round}_$added]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    incr added
  }
  puts "antenna diodes: $added added beside [llength $pins] reported gate pins"
  return $added
}
