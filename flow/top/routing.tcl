# Routing steps that the top's route and antenna stages share

source flow/top/strip.tcl
source flow/common/reroute.tcl

# Global routing adjustments of the top, for its global route and for the ECO stages whose
# incremental global route carries many nets (flow/top/eco_repeaters.tcl)
proc global_route_adjustments {} {
  set block [ord::get_db_block]
  # The lanes' own routing uses adjustments of 0.65, 0.5, 0.15 and 0.15 to keep Metal2 free for the
  # detailed router. In the top's spine they left too little: with the north strip spread out, a
  # probe of ten iterations ended at 2,693 units of overflow with 0.3, 0.3, 0.1 and 0.1, where the
  # stage's 50 iterations with the lanes' values ended at 11,828 (run top_grt_4).
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  # The channel between the upper lanes carries the configuration bus from the north strip down to
  # the spine and holds no cells, so its vertical layers keep all their tracks.
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "arf_lane"} {
      lappend lane_boxes [$inst getBBox]
    }
  }
  set channel_left [tcl::mathfunc::max {*}[lmap box $lane_boxes {
    expr {[$box xMax] < [[$block getDieArea] xMax] / 2 ? [$box xMax] : 0}
  }]]
  set channel_right [tcl::mathfunc::min {*}[lmap box $lane_boxes {
    expr {[$box xMin] > [[$block getDieArea] xMax] / 2 ? [$box xMin] : inf}
  }]]
  set channel [list [microns $channel_left] 0 [microns $channel_right] [microns [[$block getDieArea] yMax]]]
  set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.0
  set_global_routing_region_adjustment $channel -layer Metal4 -adjustment 0.0
  puts "channel between the lanes: $channel um"
}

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
# starts at the pin itself and joins the gate's group; the detailed placer then legalizes them all.
# A diode that started at a memory's origin was legalized far from the memory's pin and left its
# net over the ratio (run top_route_3). The diodes are named prefix_N, and a name that is taken
# stops the stage (the names of the route stage's rounds came back in the ECO's). Returns the
# number of diodes added.
proc add_antenna_diodes {report prefix} {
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
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    if {$diode eq "NULL"} {
      error "antenna diodes: no instance ${prefix}_$added made; is the name taken?"
    }
    [$diode findITerm A] connect [$iterm getNet]
    set pin_box [$iterm getBBox]
    $diode setLocation [$pin_box xMin] [$pin_box yMin]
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

# Antenna rounds on the detailed routes
# Long nets can still break the ratio once they are routed, so diodes go in beside the reported
# gates (add_antenna_diodes), the incremental global route gives the changed nets new guides, and
# the router mends them. Each round reruns the router's first passes, so there are at most three.
# The reports are named after the stage.
proc antenna_rounds {stem} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas_$round.rpt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    remove_fillers
    set locations [dict create]
    foreach inst [$block getInsts] {
      dict set locations [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    add_antenna_diodes $::env(REPORTS_DIR)/${stem}_antennas_$round.rpt antenna_diode_${stem}_$round
    fence_strip_cells
    detailed_placement
    check_placement -verbose
    # The legalizer makes room for the diodes, and the wires of the cells that it moves come off.
    set moved 0
    foreach inst [$block getInsts] {
      if {![dict exists $locations [$inst getName]] || [dict get $locations [$inst getName]] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "antenna round $round: $moved cells moved by the legalizer"
    global_route -end_incremental -allow_congestion
    place_fill
    global_connect
    release_congested_guides
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc_$round.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.rpt
}

# Supply vias off the port pins
# Every via, and every via's fill shape, of a supply net that comes within the margin (um) of a
# port's pin goes, together with the rest of the via stack at the same place.
proc clear_supply_at_ports {margin} {
  set block [ord::get_db_block]
  set reach [dbu $margin]
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set stack_shapes {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
          lappend stack_shapes $shape
        }
      }
    }
    # Places (the shape's centre) where a via or fill shape meets a pin
    set places {}
    foreach shape $stack_shapes {
      foreach pin_box $pin_boxes {
        lassign $pin_box x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          lappend places [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
          break
        }
      }
    }
    foreach shape $stack_shapes {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach place $places {
        if {abs($x - [lindex $place 0]) <= $reach && abs($y - [lindex $place 1]) <= $reach} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
  puts "supply: $removed via and fill shapes taken off the port pins"
  return $removed
}
