# Route guides that the ECO stages write themselves
#
# The incremental global route of the top's first timing ECO sent changed nets the long way round
# (run top_eco_2: a two-pin net with its pins 86 um apart took 6,644 um of wire), and in the lane's
# ECO rounds it stalled the detailed router on shorts over the memories (runs lane_eco_2 and
# lane_eco_r4). These procedures measure a net's wire and give a net one guide per layer over its
# pins' box instead, so that the detailed router routes it inside that box.

# Routed wire length of a net, vias left out
proc wire_length {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $length
}

# The box of a net's pins
proc pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set result {}
  foreach index {0 1 2 3} function {min min max max} {
    lappend result [tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]]
  }
  return $result
}

# The boxes of the macros whose master is named in masters ("" for every macro)
proc macro_boxes {masters} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ($masters ne "" && [$master getName] ni $masters)} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether a net's pins' box, widened by margin (database units), meets one of the boxes
proc pins_near_boxes {net margin boxes} {
  lassign [pin_box $net] x1 y1 x2 y2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 - $margin < $bx2 && $x2 + $margin > $bx1 && $y1 - $margin < $by2 && $y2 + $margin > $by1} {
      return 1
    }
  }
  return 0
}

proc snap_down {value lines} {
  set result [lindex $lines 0]
  foreach line $lines {
    if {$line <= $value} { set result $line }
  }
  return $result
}
proc snap_up {value lines} {
  foreach line $lines {
    if {$line >= $value} { return $line }
  }
  return [lindex $lines end]
}

# Each net loses its wires and guides and gets one guide per layer over its pins' box, widened by
# two global-routing cells and snapped to them.
proc box_guides {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lassign [pin_box $net] x1 y1 x2 y2
    set x1 [snap_down [expr {max($x1 - 2 * $pitch, [$die xMin])}] $grid_x]
    set y1 [snap_down [expr {max($y1 - 2 * $pitch, [$die yMin])}] $grid_y]
    set x2 [snap_up [expr {min($x2 + 2 * $pitch, [$die xMax])}] $grid_x]
    set y2 [snap_up [expr {min($y2 + 2 * $pitch, [$die yMax])}] $grid_y]
    foreach layer $layers via [lrange [concat $layers Metal5] 1 end] {
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
      $guide setIsConnectedToTerm [expr {$layer eq "Metal1"}]
    }
  }
}
