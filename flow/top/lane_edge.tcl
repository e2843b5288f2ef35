# Antenna diode places at the lanes' edges
#
# The lane's abstract has no antenna values, so a net that crosses its edge can break the rule in
# the GDS while check_antennas passes. Each lane input gets a diode beside its pin, and each gate
# input that a lane output drives gets one beside its cell. Returns one {net x y gate} for each such
# place, in database units, with the gate's instance, or NULL at a lane input.
proc lane_edge_diode_places {block} {
  set places {}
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
        lappend places [list $net $x $y NULL]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
          lappend places [list $net {*}[$inst getLocation] $inst]
        }
      }
    }
  }
  return $places
}

# Whether net has an antenna diode within reach (database units, Manhattan) of x y
proc diode_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# A lane input, and each gate that a lane output drives, keeps a diode on its net within 20 um. Each
# place of lane_edge_diode_places without one gets a new diode, prefix_diode_N, placed but not yet
# legalized. Returns the list of new diodes.
proc add_lane_edge_diodes {block prefix} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [dbu 20]
  set diodes {}
  foreach place [lane_edge_diode_places $block] {
    lassign $place net x y gate
    if {$gate ne "NULL" && [[$gate getMaster] getName] eq "sg13g2_antennanp"} continue
    if {[diode_near $net $x $y $reach]} continue
    set name ${prefix}_diode_[llength $diodes]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} {
      error "lane edge: no diode $name made; is the name taken?"
    }
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  return $diodes
}

# The stages that buffer nets at the lanes' edges route their changed nets again: each loses its
# wires and guides, and a plain global route of the nets without wires, which counts the other
# nets' detailed wires against the capacity, gives them new guides (flow/top/eco_repeaters.tcl).
proc reroute_globally {nets congestion_report} {
  unroute $nets
  foreach net $nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  global_route_adjustments
  global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion_report
}
