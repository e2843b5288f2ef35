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
