# arf_top pin buffers at the lanes' pin edges, on the routed top
#
# The lane's views carry its port budgets as limits on their pins (Clydesdale-ARF integration notes,
# Lane port budgets): 0.5 ns of transition at each input (0.4 ns on clk) and, on each output, the
# lane's own pin net plus the budget's load of the top's wire and pins (20 fF when this stage was
# written; 60 fF on out_valid and out_data since). The repeater stage
# (flow/top/eco_repeaters.tcl) buffers the nets that reach a lane pin, but its buffers are legalized
# with every other cell locked, and the spine's rows along the lanes' pin edges are full: in its
# second round (run top_rep_9) the buffers meant to take a lane output's loads landed 44 to 128 um
# from the pin, and 130 outputs stayed over their load.
#
# This stage reads the routed layout's extraction and gives each lane pin that uses more than a
# share (PIN_SHARE, 0.8) of its budget a buffer of its own beside the pin: a lane output's buffer
# takes all of the pin's loads, and a lane input's buffer drives that pin alone. The new cells get
# the free sites nearest their pins in the rows along the pin edge, before anything else, and stay
# fixed there while the cells that they cover are legalized elsewhere with every other cell locked.
# New diodes keep the lanes' antenna rule (flow/top/lane_edge.tcl). A leaf buffer of the clock tree
# that drives only lane clock pins moves to those pins' edge in the same way. The changed nets,
# including those of the cells that moved, lose their wires and get a plain global route (as in the
# repeater stage). PIN_FROM and PIN_TO name the databases, PIN_PREFIX the new cells.
#
# On the first hold round after the repeaters (run top_pins_1) 245 lane pins used over 80% of their
# budget; their buffers sat at most 16.1 um from the pins, 557 cells moved out from under them, and
# the changed nets routed from 5,834 violations to 0 in seven passes. None of those pins was over
# its budget on the routed extraction, but 73 others were, whose loads had been moved away; so the
# cells on the lane pins' nets now stay (run top_pins_2: 37 pins over, most by 10 fF or less).

source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/top/lane_edge.tcl
proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set pin_from [env_or PIN_FROM 5_16_hold]
set pin_to [env_or PIN_TO 5_17_pins_grt]
set prefix [env_or PIN_PREFIX pin]
set share [env_or PIN_SHARE 0.8]
# PIN_CLOCK_SHARE is the share for the lanes' clock pins; by default the same. The top's session
# reads a lane's clock pin through the lane's view, which leaves out most of the lane's own clock
# net: lanes 0 and 1's clk pins, on one leaf buffer, read 0.288 ns there and 0.438 ns in the flat
# session against the 0.4 ns budget (runs top_pins_3 and lane_pin_slew_2).
set clock_share [env_or PIN_CLOCK_SHARE $share]
# Rows searched for a pin's buffer, from the pin edge (um)
set depth [env_or PIN_DEPTH 30]
open_stage $pin_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
read_extracted_timing $pin_from
# test_mode is held by case analysis in both modes, but its nets still switch on the chip.
unset_case_analysis [get_ports test_mode]
utl::teeFileBegin $::env(REPORTS_DIR)/${pin_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Limits and capacitances of the lane's pins, from its slow view
proc lane_pin_table {lib} {
  set file [open $lib]
  set pins [dict create]
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)} $line -> unit] && [string tolower $unit] ne "pf"} {
      error "pins: $lib gives capacitance in $unit, not pF"
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*(direction|max_capacitance|max_transition|capacitance)\s*:\s*([^;\s]+)\s*;} $line -> key value]} {
      dict set pins $pin $key $value
    }
  }
  close $file
  if {[dict size $pins] == 0} {
    error "pins: no pin read from $lib"
  }
  return $pins
}
set table [lane_pin_table $::env(LANE_VIEWS)/arf_lane_slow.lib]

# The load that the timer reads on a net at slow, pins and wire, in pF
proc net_load {net_name} {
  utl::redirectStringBegin
  report_net -digits 5 $net_name
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> load]} {
    error "pins: no total capacitance for $net_name in:\n$text"
  }
  return $load
}

set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "arf_lane"} continue
  set inst
}]

# Each lane pin's share of the top's budget used, into a file: for an input its transition over
# the limit, for an output the load beyond the lane's own over the limit beyond it. Returns
# {lane iterm share} for the pins over share_limit; the lanes' clock pins belong to the clock tree
# and are written but never returned.
proc lane_pin_use {lanes table file share_limit} {
  set over {}
  set out [open $file w]
  puts $out "# lane pin, direction, figure at slow (ns or pF), limit, share of the top's budget used"
  foreach lane $lanes {
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set port [[$iterm getMTerm] getName]
      if {![dict exists $table $port]} {
        error "pins: $port is not in the lane's view"
      }
      set row [dict get $table $port]
      set name [$lane getName]/$port
      if {[$iterm isInputSignal]} {
        if {![dict exists $row max_transition]} {
          error "pins: input $port has no max_transition in the lane's view"
        }
        set limit [dict get $row max_transition]
        set slew [get_property [get_pins $name] slew_max]
        set used [expr {$slew / $limit}]
        puts $out [format "%s %s %.3f %.3f %.2f" $name [expr {$port eq "clk" ? "clock" : "input"}] $slew $limit $used]
        if {$port eq "clk"} continue
      } else {
        if {![dict exists $row max_capacitance]} {
          error "pins: output $port has no max_capacitance in the lane's view"
        }
        set limit [dict get $row max_capacitance]
        set own [dict get $row capacitance]
        set load [net_load [get_full_name [get_nets -of_objects [get_pins $name]]]]
        set used [expr {($load - $own) / ($limit - $own)}]
        puts $out [format "%s output %.5f %.5f %.2f" $name $load $limit $used]
      }
      if {$used > $share_limit} {
        lappend over [list $lane $iterm $used]
      }
    }
  }
  close $out
  return $over
}
set picked [lane_pin_use $lanes $table $::env(REPORTS_DIR)/${pin_to}_pins.txt $share]
puts "pins: [llength $picked] lane pins use over [expr {round($share * 100)}]% of their budget"

remove_fillers
set places [cell_places]
set before [net_connections]

# Cells that stay
# Every cell on a net that reaches a lane pin stays where it is, and the new cells take sites
# around it. In the first run (top_pins_1) such cells were moved out from under the new ones, up to
# 99 um, and 60 lane outputs that had used 40 to 80% of their budget went over it once routed.
set kept [dict create]
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || ![dict exists $places [$inst getName]]} continue
      dict set kept [$inst getName] $inst
    }
  }
}
# One buffer beside each picked pin
# An output's buffer takes every load of the pin's net; an input's buffer drives the pin alone, a
# buffer of size 8 where the pin itself has over 50 fF.
set pin_cells {}
set count 0
foreach pick $picked {
  lassign $pick lane iterm used
  set net [$iterm getNet]
  set port [[$iterm getMTerm] getName]
  set name ${prefix}_buf_$count
  lassign [iterm_xy $iterm] pin_x pin_y
  if {[$iterm isOutputSignal]} {
    set master sg13g2_buf_4
    set load_iterms [lmap load [$net getITerms] {
      if {$load eq $iterm} continue
      set load
    }]
    if {[llength $load_iterms] == 0} {
      error "pins: [$lane getName]/$port drives nothing"
    }
  } else {
    set master [expr {[dict get $table $port capacitance] > 0.05 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set load_iterms [list $iterm]
  }
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [lmap load $load_iterms { sta_pin $load }] \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a number to the name that it is given: the new buffer is found as the
  # driver of a load's net and takes the name asked for.
  set inst ""
  foreach other [[[lindex $load_iterms 0] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
    }
  }
  if {$inst eq "" || [[$inst getMaster] getName] ne $master} {
    error "pins: no buffer $name drives the loads of [$lane getName]/$port"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  lappend pin_cells [list $inst $lane $pin_x]
  incr count
}
puts "pins: $count buffers beside lane pins"

# Placement blockages and macros
set obstacles [concat [$block getBlockages] [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]]

# Rows along each lane's pin edge
# A lane's pins all sit on its edge toward the spine. Each row that lies within depth of that edge,
# outside every lane, gives its stretches between the placement blockages (the channel).
proc edge_rows {block lane depth} {
  set lane_box [$lane getBBox]
  set top_edge 0
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set top_edge [expr {[[$iterm getBBox] yMax] >= [$lane_box yMax]}]
    break
  }
  set edge [expr {$top_edge ? [$lane_box yMax] : [$lane_box yMin]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$top_edge} {
      if {[$box yMin] < $edge || [$box yMin] >= $edge + [dbu $depth]} continue
    } else {
      if {[$box yMax] > $edge || [$box yMax] <= $edge - [dbu $depth]} continue
    }
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach blockage $::obstacles {
      set b [$blockage getBBox]
      if {[$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} continue
      set cut {}
      foreach stretch $stretches {
        lassign $stretch x1 x2
        if {[$b xMax] <= $x1 || [$b xMin] >= $x2} {
          lappend cut $stretch
          continue
        }
        if {[$b xMin] > $x1} { lappend cut [list $x1 [$b xMin]] }
        if {[$b xMax] < $x2} { lappend cut [list [$b xMax] $x2] }
      }
      set stretches $cut
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend rows [list $row [$box yMin] [expr {abs($centre - $edge)}] [$box xMin] \
      [[$row getSite] getWidth] $stretches]
  }
  if {[llength $rows] == 0} {
    error "pins: no row within $depth um of [$lane getName]'s pin edge"
  }
  return [list $edge [lsort -real -index 2 $rows]]
}

# The free site start nearest x for a cell of width w in a row's stretches, minus the cells taken;
# returns {start distance} or {}
proc nearest_start {stretches taken origin site x w} {
  set free {}
  foreach stretch $stretches {
    lassign $stretch x1 x2
    set gaps [list [list $x1 $x2]]
    foreach t $taken {
      lassign $t t1 t2
      set cut {}
      foreach gap $gaps {
        lassign $gap g1 g2
        if {$t2 <= $g1 || $t1 >= $g2} {
          lappend cut $gap
          continue
        }
        if {$t1 > $g1} { lappend cut [list $g1 $t1] }
        if {$t2 < $g2} { lappend cut [list $t2 $g2] }
      }
      set gaps $cut
    }
    lappend free {*}$gaps
  }
  set best {}
  foreach gap $free {
    lassign $gap g1 g2
    # Site-aligned starts inside the gap
    set first [expr {$origin + int(ceil(double($g1 - $origin) / $site)) * $site}]
    set last [expr {$origin + int(floor(double($g2 - $w - $origin) / $site)) * $site}]
    if {$last < $first} continue
    set want [expr {$origin + round(double($x - $w / 2 - $origin) / $site) * $site}]
    set start [expr {min(max($want, $first), $last)}]
    set distance [expr {abs($start + $w / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $start $distance]
    }
  }
  return $best
}

# Each cell to the free site nearest its target in its lane's edge rows, fixed there; cells in the
# order given. Returns the largest distance (database units) from a target.
array set taken {}
proc place_at_edge {cells} {
  global block depth taken
  set worst 0
  foreach cell $cells {
    lassign $cell inst lane target_x
    set lane_name [$lane getName]
    if {![info exists ::edge_cache($lane_name)]} {
      set ::edge_cache($lane_name) [edge_rows $block $lane $depth]
    }
    lassign $::edge_cache($lane_name) edge rows
    set w [[$inst getMaster] getWidth]
    set best {}
    foreach r $rows {
      lassign $r row y dy origin site stretches
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set key [$row getName]
      if {![info exists taken($key)]} { set taken($key) {} }
      set found [nearest_start $stretches $taken($key) $origin $site $target_x $w]
      if {$found eq ""} continue
      set cost [expr {$dy + [lindex $found 1]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $y [lindex $found 0]]
      }
    }
    if {$best eq ""} {
      error "pins: no free site for [$inst getName] within $depth um of $lane_name's pin edge"
    }
    lassign $best cost row y x
    lappend taken([$row getName]) [list $x [expr {$x + $w}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, $cost)}]
  }
  return $worst
}
# Leaf buffers of the clock tree at the lanes' clock pins
# One leaf buffer drives lanes 2 and 3's clock pins, 255 um apart. It sat 227 um below them at the
# channel's mouth, and u_lane3/clk read 0.42 ns against its 0.4 ns limit (runs top_rep_8 and
# top_rep_9); moved alone to the pin edge between the two pins, it still left 0.40 ns there (run
# top_pins_1). A leaf buffer that drives only lane clock pins (and their diodes), one of them over
# its share, now keeps the first of those pins, and each other pin gets a copy of it on the same
# input net, so that every lane's clock still passes the same number of buffers; each sits at its
# own pin's x in the edge rows, ahead of the pin buffers, and each pin's diodes go with its net.
set clock_cells {}
set clock_status {}
set clock_copies 0
foreach lane $lanes {
  set iterm [$lane findITerm clk]
  set slew [get_property [get_pins [$lane getName]/clk] slew_max]
  set limit [dict get $table clk max_transition]
  if {$slew <= $clock_share * $limit} continue
  set net [$iterm getNet]
  set driver ""
  set sinks {}
  set diodes_on_net {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq "arf_lane"} {
      lappend sinks [list $other $inst [lindex [iterm_xy $other] 0]]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes_on_net $other
    } else {
      set driver ""
      break
    }
  }
  if {$driver eq "" || [dict exists $clock_status [$driver getName]]} continue
  dict set clock_status [$driver getName] [$driver getPlacementStatus]
  set sinks [lsort -integer -index 2 $sinks]
  set input_net [[lindex [lmap term [$driver getITerms] {
    if {![$term isInputSignal]} continue
    set term
  }] 0] getNet]
  set output_term [lindex [lmap term [[$driver getMaster] getMTerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    $term getName
  }] 0]
  set input_term [lindex [lmap term [[$driver getMaster] getMTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
    $term getName
  }] 0]
  # Each diode goes with the lane pin nearest to it.
  set diode_owner [dict create]
  foreach diode_term $diodes_on_net {
    lassign [[$diode_term getInst] getLocation] x y
    set nearest ""
    foreach sink $sinks {
      lassign [iterm_xy [lindex $sink 0]] sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$nearest eq "" || $d < $nearest_d} {
        set nearest [[lindex $sink 1] getName]
        set nearest_d $d
      }
    }
    dict lappend diode_owner $nearest $diode_term
  }
  set first 1
  foreach sink $sinks {
    lassign $sink sink_term sink_lane sink_x
    if {$first} {
      lappend clock_cells [list $driver $sink_lane $sink_x]
      puts [format "pins: %s clock at %.3f ns; %s keeps %s/clk and moves to x %.1f um" [$lane getName] $slew \
        [$driver getName] [$sink_lane getName] [microns $sink_x]]
      set first 0
      continue
    }
    set name ${prefix}_clock_$clock_copies
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    if {$copy eq "NULL" || $copy_net eq "NULL"} {
      error "pins: no clock buffer $name made; is the name taken?"
    }
    $copy_net setSigType CLOCK
    [$copy findITerm $input_term] connect $input_net
    [$copy findITerm $output_term] connect $copy_net
    foreach moved [concat [list $sink_term] [expr {[dict exists $diode_owner [$sink_lane getName]] ?
        [dict get $diode_owner [$sink_lane getName]] : {}}]] {
      $moved disconnect
      $moved connect $copy_net
    }
    $copy setPlacementStatus PLACED
    dict set clock_status $name PLACED
    lappend clock_cells [list $copy $sink_lane $sink_x]
    puts [format "pins: %s/clk takes its own leaf buffer %s at x %.1f um" [$sink_lane getName] $name [microns $sink_x]]
    incr clock_copies
  }
}

foreach cell $clock_cells {
  dict unset kept [[lindex $cell 0] getName]
}
set kept_sites 0
foreach lane $lanes {
  set lane_name [$lane getName]
  if {![info exists ::edge_cache($lane_name)]} {
    set ::edge_cache($lane_name) [edge_rows $block $lane $depth]
  }
  foreach r [lindex $::edge_cache($lane_name) 1] {
    lassign $r row y
    set key [$row getName]
    if {![info exists ::taken($key)]} { set ::taken($key) {} }
    set row_box [$row getBBox]
    dict for {name inst} $kept {
      set b [$inst getBBox]
      if {[$b yMin] != $y || [$b xMax] <= [$row_box xMin] || [$b xMin] >= [$row_box xMax]} continue
      lappend ::taken($key) [list [$b xMin] [$b xMax]]
      incr kept_sites
    }
  }
}
puts "pins: [dict size $kept] cells on the lane pins' nets stay, $kept_sites places kept in the edge rows"
set worst_clock [place_at_edge $clock_cells]

set pin_cells [lsort -integer -index 2 $pin_cells]
set worst_buffer [place_at_edge $pin_cells]
puts [format "pins: buffers placed, the farthest %.1f um from its pin" [microns $worst_buffer]]

# Antenna diodes: each lane input keeps one beside its pin, each gate that a lane output drives one
# beside the gate (flow/top/lane_edge.tcl); the new ones go to the edge rows as the buffers did.
set diodes [add_lane_edge_diodes $block $prefix]
set diode_cells {}
set other_diodes 0
foreach diode $diodes {
  lassign [$diode getLocation] x y
  set nearest ""
  foreach lane $lanes {
    set b [$lane getBBox]
    set d [expr {max([$b xMin] - $x, 0, $x - [$b xMax]) + max([$b yMin] - $y, 0, $y - [$b yMax])}]
    if {$nearest eq "" || $d < $nearest_d} {
      set nearest $lane
      set nearest_d $d
    }
  }
  # A diode beside a gate away from the lanes is legalized with the moved cells.
  if {$nearest_d > [dbu $depth]} {
    incr other_diodes
    continue
  }
  lappend diode_cells [list $diode $nearest $x]
}
set worst_diode [place_at_edge [lsort -integer -index 2 $diode_cells]]
puts [format "pins: %d diodes at the edges, the farthest %.1f um from its place; %d elsewhere" \
  [llength $diode_cells] [microns $worst_diode] $other_diodes]

# The cells under the new ones move; every other cell is locked meanwhile. Cells are one row high,
# so the new cells' boxes are kept by row.
fence_strip_cells
set new_boxes [dict create]
foreach cell [concat $clock_cells $pin_cells $diode_cells] {
  set b [[lindex $cell 0] getBBox]
  dict lappend new_boxes [$b yMin] $b
}
set locked {}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places [$inst getName]]} continue
  set b [$inst getBBox]
  set under 0
  if {[dict exists $new_boxes [$b yMin]]} {
    foreach n [dict get $new_boxes [$b yMin]] {
      if {[$b xMax] > [$n xMin] && [$b xMin] < [$n xMax]} {
        set under 1
        break
      }
    }
  }
  if {$under} {
    incr free
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "pins: $free cells under the new ones move, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell [concat $pin_cells $diode_cells] {
  [lindex $cell 0] setPlacementStatus PLACED
}
foreach cell $clock_cells {
  set inst [lindex $cell 0]
  $inst setPlacementStatus [dict get $clock_status [$inst getName]]
}
check_placement -verbose

# Where the moved cells went
set moved 0
set farthest 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [lindex $place 0] x0 y0
  lassign [$inst getLocation] x y
  if {$x == $x0 && $y == $y0} continue
  incr moved
  set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "pins: %d cells moved, the farthest by %.1f um" $moved [microns $farthest]]

# The figures at the lane pins, on placement estimates for every net: the extraction would put
# the old wires back on the nets that kept their names
set changed_nets [changed_nets $before $places]
estimate_parasitics -placement
utl::teeFileBegin $::env(REPORTS_DIR)/${pin_to}_placed.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
set still [lane_pin_use $lanes $table $::env(REPORTS_DIR)/${pin_to}_pins_placed.txt 1.0]
puts "pins: [llength $still] lane pins over their budget on placement estimates"

# New cells and where they sit
set out [open $::env(REPORTS_DIR)/${pin_to}_cells.txt w]
foreach cell [concat $clock_cells $pin_cells $diode_cells] {
  set inst [lindex $cell 0]
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $out

# Changed nets, routed globally as in the repeater stage
reroute_globally $changed_nets $::env(REPORTS_DIR)/${pin_to}_congestion.rpt
puts "pins: [llength $changed_nets] changed nets"
save_stage $pin_to
