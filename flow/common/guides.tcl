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

# Signal nets whose wires come within a layer's minimum spacing of a macro's obstructions
# The top is routed against one abstract of the lane; when the lane's current abstract has
# obstructions where the old one had none, top wires can stand on or beside them (run top_macros_8).
# For every macro of the given master, each wire shape on a routing layer (a via on both of its
# layers, as its bounding box) that, widened by the layer's minimum spacing, overlaps one of the
# macro's obstructions on that layer names its net.
proc obstruction_conflicts {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "obstructions: no master $master_name"
  }
  set bin [dbu 50]
  # Obstruction boxes in the top's coordinates, by layer and 50 um column
  set boxes [dict create]
  set macro_boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    # A micron round the macro covers the spacing of wires beside its edge.
    set inst_box [$inst getBBox]
    set margin [dbu 1]
    lappend macro_boxes [list [expr {[$inst_box xMin] - $margin}] [expr {[$inst_box yMin] - $margin}] \
      [expr {[$inst_box xMax] + $margin}] [expr {[$inst_box yMax] + $margin}]]
    # The master's coordinates into the top's, by the macro's origin and orientation
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    if {![dict exists {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} $orient]} {
      error "obstructions: [$inst getName] stands in orientation $orient"
    }
    lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} $orient] sx sy
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      set xa [expr {$ox + $sx * [$obstruction xMin]}]
      set xb [expr {$ox + $sx * [$obstruction xMax]}]
      set ya [expr {$oy + $sy * [$obstruction yMin]}]
      set yb [expr {$oy + $sy * [$obstruction yMax]}]
      set box [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
      for {set column [expr {[lindex $box 0] / $bin}]} {$column <= [lindex $box 2] / $bin} {incr column} {
        dict lappend boxes [$layer getName]/$column $box
      }
      incr count
    }
  }
  if {$count == 0} {
    error "obstructions: $master_name has no obstruction on a routing layer"
  }
  set spacing [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set spacing [$layer getName] [$layer getSpacing]
    }
  }
  set conflicts {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        set inside 0
        foreach macro $macro_boxes {
          lassign $macro mx1 my1 mx2 my2
          if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
            set inside 1
            break
          }
        }
        if {!$inside} continue
        incr shapes
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {![dict exists $spacing $layer]} continue
          set space [dict get $spacing $layer]
          for {set column [expr {($x1 - $space) / $bin}]} {!$hit && $column <= ($x2 + $space) / $bin} {incr column} {
            if {![dict exists $boxes $layer/$column]} continue
            foreach box [dict get $boxes $layer/$column] {
              lassign $box bx1 by1 bx2 by2
              if {$x1 - $space < $bx2 && $x2 + $space > $bx1 && $y1 - $space < $by2 && $y2 + $space > $by1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend conflicts $net
    }
  }
  puts "obstructions: $count boxes of $master_name, $shapes wire shapes over its macros, [llength $conflicts] nets within spacing of them"
  return $conflicts
}

# Changed nets that can be routed inside their pins' box
# A pins' box by a lane is no route guide, since the lane's abstract blocks most of it, and boxes
# wider than max_span (database units, 0 for any) keep the global route's guides.
proc nets_for_box_guides {nets max_span} {
  set lanes [macro_boxes arf_lane]
  set boxed {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lassign [pin_box $net] x1 y1 x2 y2
    if {$max_span > 0 && ($x2 - $x1 > $max_span || $y2 - $y1 > $max_span)} continue
    if {![pins_near_boxes $net [dbu 30] $lanes]} {
      lappend boxed $net
    }
  }
  return $boxed
}

# A short guide from a new pin to the routed pin beside it (both database iterms), on Metal1 to
# Metal3, widened by one global-routing cell, so that the old net's guides reach the new pin.
proc link_guides {net new_iterm old_iterm} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set boxes [lmap iterm [list $new_iterm $old_iterm] { $iterm getBBox }]
  set x1 [snap_down [expr {min([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) - $pitch}] $grid_x]
  set y1 [snap_down [expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) - $pitch}] $grid_y]
  set x2 [snap_up [expr {max([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) + $pitch}] $grid_x]
  set y2 [snap_up [expr {max([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) + $pitch}] $grid_y]
  foreach layer {Metal1 Metal2 Metal3} via {Metal2 Metal3 Metal4} {
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
    $guide setIsConnectedToTerm [expr {$layer eq "Metal1"}]
  }
}
