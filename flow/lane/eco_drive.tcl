# arf_lane fourth ECO: clock-pin slew, port-register skew and the drive of long nets
#
# lane_signoff_6 on lane_final_4 left three items besides a few picoseconds of slack:
# - Clock pins: 48 pins over 150 ps at typical. They hang on clock-tree nets whose registers stand on
#   both sides of the covariance memory (x 10 to 795 um, y 480 to 671 um), so the net runs round its
#   east end: up to 1.8 mm behind an sg13g2_buf_16, and the far pins see up to 0.54 ns at slow.
# - Port registers: twelve of the steering port's cfg_rdata registers (y 695 to 760 um) are clocked
#   at 3.8 to 4.4 ns at slow against a mean of 3.11 ns, behind two tree nets that run round the same
#   memory (clknet_2_0_0_clk_regs and clknet_5_6_0_clk_regs), and six (y 438 to 465 um) at 3.71 ns
#   behind the first of them. Port registers must stand within 0.5 ns of the mean.
# - Electrical: the memory read capture registers drive nets up to 2.9 mm (495 fF), and a few
#   other drivers break the slew or capacitance limits at slow.
# Every fix adds a cell beside a pin that is already on the routed net, so that the old net keeps
# the guides that it was routed on, with a short link to the new pin, and only new nets are routed
# in their pins' box, off the memories' Metal4. Nets boxed over a memory left the router with
# shorts on its Metal4 supply pins before (runs lane_eco_7, lane_eco_9 and lane_eco_15).
#
# DRIVE_FROM and DRIVE_TO name the databases; CLOCK_TAPS lists taps for port registers, each
# "SOURCE_PIN REGISTER..." and separated by ";"; DRIVE_PLAN_ONLY stops ahead of legalization.

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/lane/timing_report.tcl
source flow/lane/routing.tcl
set eco_from [expr {[info exists ::env(DRIVE_FROM)] ? $::env(DRIVE_FROM) : "5_7_skew"}]
set eco_to [expr {[info exists ::env(DRIVE_TO)] ? $::env(DRIVE_TO) : "5_8_drive"}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
lane_routing_layers
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_clock_arrivals {}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]
set memories [macro_boxes ""]
set links {}

# A new pin on a routed net has no parasitics until the next extraction, so the timer would see it
# at its driver. It takes the wire delay and slew of the routed pin that it stands beside, read
# before the edit, for both corners.
proc routed_timing {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set figures [list $driver]
  foreach corner $::env(CORNERS) {
    set arrival [pin_arrival [get_pins $pin] clk $corner]
    set start [pin_arrival $driver clk $corner]
    set slew [get_property [get_pins $pin] slew_max_rise]
    lappend figures $corner [expr {$arrival - $start}] $slew
  }
  return $figures
}
# The timer gives a pin's slew as the worst over the corners (slow here); the fast corner takes it
# scaled by the ratio of the two wire delays, an estimate until the next extraction.
proc assign_routed_timing {pin figures} {
  set driver [lindex $figures 0]
  set slow_delay [lindex $figures 2]
  set slow_slew [lindex $figures 3]
  foreach {corner delay slew} [lrange $figures 1 end] {
    set_assigned_delay -net -scene $corner -from $driver -to [get_pins $pin] [expr {max($delay, 0)}]
    if {$corner ne "slow" && $slow_delay > 0} {
      set slew [expr {$slow_slew * max($delay, 0) / $slow_delay}]
    }
    set_assigned_transition -scene $corner $slew [get_pins $pin]
  }
}

# The buffer that insert_buffer put in front of a load pin (an STA pin name)
proc buffer_before {pin} {
  set net [[db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "drive: no driver in front of $pin"
}

# Metal4 guides off the memories
# The memories' VDD and VSS pins run upright on Metal4 over their whole area, so a new net's box
# guide keeps its Metal4 part only beside a memory, the global-routing cell on the memory's edge
# left out. Metal1 to Metal3 are obstructed over the memories, and Metal5 crosses them by design.
proc guides_off_memories {net boxes} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set removed 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "Metal4"} continue
    set box [$guide getBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach memory $boxes {
      lassign $memory mx1 my1 mx2 my2
      set kept {}
      foreach piece $pieces {
        lassign $piece gx1 gy1 gx2 gy2
        if {$gx1 >= $mx2 || $gx2 <= $mx1 || $gy1 >= $my2 || $gy2 <= $my1} {
          lappend kept $piece
          continue
        }
        set below [snap_down $my1 $grid_y]
        set above [snap_up $my2 $grid_y]
        set left [snap_down $mx1 $grid_x]
        set right [snap_up $mx2 $grid_x]
        if {$gy1 < $below} { lappend kept [list $gx1 $gy1 $gx2 $below] }
        if {$gy2 > $above} { lappend kept [list $gx1 $above $gx2 $gy2] }
        set sy1 [expr {max($gy1, $below)}]
        set sy2 [expr {min($gy2, $above)}]
        if {$sy2 > $sy1 && $gx1 < $left} { lappend kept [list $gx1 $sy1 $left $sy2] }
        if {$sy2 > $sy1 && $gx2 > $right} { lappend kept [list $right $sy1 $gx2 $sy2] }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set layer [$guide getLayer]
    set via [$guide getViaLayer]
    odb::dbGuide_destroy $guide
    incr removed
    foreach piece $pieces {
      set rect [odb::Rect]
      $rect init {*}$piece
      odb::dbGuide_create $net $layer $via $rect 0
    }
  }
  return $removed
}

# 1. Far clock pins
# Register and gate clock pins over CLOCK_SLEW_SLOW at slow (typical reads about 0.83 of slow in
# lane_signoff_6: 446 ps where this stage's timer reads 535) are grouped within 60 um, and each
# group gets an sg13g2_buf_8 beside its middle pin, fed from the old net.
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_SLOW)] ? $::env(CLOCK_SLEW_SLOW) : 0.15}]
set far [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $slew_limit} continue
  dict lappend far [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] [get_full_name $pin]
}
set number 0
set clock_buffers 0
dict for {net pins} $far {
  # Single-linkage groups within 60 um
  set groups {}
  foreach pin $pins {
    lassign [iterm_xy [db_pin $pin]] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [iterm_xy [db_pin $member]] mx my
        if {abs($mx - $x) + abs($my - $y) <= [dbu 60]} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    set groups [concat $rest [list [concat $joined [list $pin]]]]
  }
  foreach group $groups {
    set cx 0
    set cy 0
    foreach pin $group {
      lassign [iterm_xy [db_pin $pin]] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set middle [lindex [lsort -integer -index 1 [lmap pin $group {
      lassign [iterm_xy [db_pin $pin]] x y
      list $pin [expr {abs($x - $cx) + abs($y - $cy)}]
    }]] 0 0]
    set figures [routed_timing $middle]
    set name eco_clock_[incr number]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins [get_pins $group] \
      -location [lmap value [iterm_xy [db_pin $middle]] { microns $value }] -buffer_name $name -net_name ${name}_net
    set name [buffer_before $middle]
    assign_routed_timing $name/A $figures
    lappend links [list $net $name/A $middle]
    incr clock_buffers
    puts [format "drive: %s takes %d clock pins of %s beside %s (%.3f ns at slow before)" $name [llength $group] \
      $net $middle [lindex $figures 2]]
  }
}
puts "drive: $clock_buffers buffers for far clock pins"

# 1b. Tree buffers over the fanout limit
# With DRIVE_FANOUT set, each tree buffer that drives more than the kit's 8 pins gets a copy of its
# own master on the same input net, beside the half of its loads farthest from it, which then
# drives that half. rebuild_5's clock tree left clkbuf_1_0_0_u_output.hold_clk and
# clkbuf_1_1_0_u_output.hold_clk with 16 loads each (sign-off run lane_timing7); a copy keeps the
# loads' insertion delay, where a buffer after the driver would add one stage to half of them.
# The count takes every input pin, antenna diodes too, which sign-off leaves out of fanout: in
# lane_final_8 the cov_word_clk tree buffer clkbuf_4_5_0 (24 pins with its diodes) was copied too.
set fanout_copies 0
if {[info exists ::env(DRIVE_FANOUT)]} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      error "drive: [$net getName] has [llength $loads] loads behind [$cell getName], which is no buffer"
    }
    lassign [iterm_xy $driver] dx dy
    set ranked [lsort -integer -index 1 [lmap iterm $loads {
      lassign [iterm_xy $iterm] x y
      list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }]]
    set moved [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] { lindex $entry 0 }]
    set cx 0
    set cy 0
    foreach iterm $moved {
      lassign [iterm_xy $iterm] x y
      incr cx $x
      incr cy $y
    }
    set name [$cell getName]_copy
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation [expr {$cx / [llength $moved]}] [expr {$cy / [llength $moved]}]
    $copy setPlacementStatus PLACED
    set input_net [[$cell findITerm A] getNet]
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend links [list [$input_net getName] $name/A [$cell getName]/A]
    incr fanout_copies
    puts "drive: $name drives [llength $moved] of the [llength $loads] loads of [$net getName]"
  }
}
puts "drive: $fanout_copies tree buffers copied for fanout"

# 2. Port registers on a late branch
# Each tap is an sg13g2_buf_8 beside its source pin, on the source pin's net, and clocks the
# registers named with it.
set taps 0
foreach tap [split [expr {[info exists ::env(CLOCK_TAPS)] ? $::env(CLOCK_TAPS) : ""}] ";"] {
  set tap [string trim $tap]
  if {$tap eq ""} continue
  set source [lindex $tap 0]
  set flops [lmap name [lrange $tap 1 end] { register $name }]
  set clock_pins [lmap flop $flops { string cat $flop /CLK }]
  clock_report before $clock_pins
  set figures [routed_timing $source]
  set source_net [[db_pin $source] getNet]
  foreach pin $clock_pins {
    set iterm [db_pin $pin]
    lappend tapped_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $source_net
  }
  set name eco_tap_[incr taps]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$source_net getName]] -load_pins [get_pins $clock_pins] \
    -location [lmap value [iterm_xy [db_pin $source]] { microns $value }] -buffer_name $name -net_name ${name}_net
  set name [buffer_before [lindex $clock_pins 0]]
  assign_routed_timing $name/A $figures
  lappend links [list [$source_net getName] $name/A $source]
  find_timing_paths -path_delay max
  clock_report after $clock_pins
}
puts "drive: $taps taps for port registers"

# A tree buffer whose every load went to a tap is left driving a net with no load, which the
# detailed router stops on (DRT-0222 on clkbuf_leaf_162_clk_regs in rebuild_5). It comes out with
# its net, and the net that fed it is routed again as a changed net.
set emptied 0
foreach net [lsort -unique [expr {[info exists tapped_nets] ? $tapped_nets : {}}]] {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![[[lindex $drivers 0] getMaster] isCoreAutoPlaceable]} {
    error "drive: [$net getName] has no load left and no single cell to take out"
  }
  set cell [lindex $drivers 0]
  if {![get_property [lindex [get_lib_cells */[[$cell getMaster] getName]] 0] is_buffer]} {
    error "drive: [$net getName] has no load left behind [$cell getName], which is no buffer"
  }
  puts "drive: [$cell getName] drove only tapped registers and comes out with [$net getName]"
  odb::dbNet_destroy $net
  odb::dbInst_destroy $cell
  incr emptied
}
puts "drive: $emptied tree buffers left without loads taken out"

# 3. Drivers over the slew or capacitance limits
# Each driver of a net with a pin over its limit at slow gets an sg13g2_buf_8 beside it for the
# whole net; the new net takes the old net's guides (flow/lane/eco_skew.tcl). Clock nets are left
# to step 1.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -corner slow
set report [utl::teeStringEnd]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "drive: no single driver on the net of $pin_name"
  }
  set driver_name [get_full_name $driver]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || $driver_name in $drivers} continue
  lappend drivers $driver_name
}
set driven 0
foreach driver $drivers {
  buffer_with_guides $driver sg13g2_buf_8 eco_drive_[incr driven]
}
puts "drive: $driven drivers buffered"

# Estimates for the new nets, extraction for the rest
proc estimate_with_extraction {stem} {
  remove_fillers
  estimate_parasitics -placement
  read_corner_spefs $stem
}
estimate_with_extraction $eco_from

# 4. The last setup misses
# As in the third ECO (flow/lane/eco_skew.tcl): later capture where hold allows, then the slowest
# buffer or flop on each path still short of setup_margin one size up, three at most.
set setup_margin 0.08
later_capture $setup_margin 0.1 0.1 drive_skew
set steps {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_buf_4 sg13g2_buf_8}
upsize_setup_misses $steps $setup_margin
estimate_with_extraction $eco_from
report_edits $::env(REPORTS_DIR)/${eco_to}_edits.rpt
if {[info exists ::env(DRIVE_PLAN_ONLY)]} {
  exit
}

# 5. Hold, and legalization of the new cells only
# Sign-off's extraction read the lane's fast hold up to 0.05 ns below the flow's (lane_signoff_6:
# -0.008 ns on u_steer_port.cfg_rdata[18] and u_cov_port.macro_write_data[52], where the flow read
# +0.04 ns), so the margin is DRIVE_HOLD_MARGIN, 0.05 ns by default.
set hold_margin [expr {[info exists ::env(DRIVE_HOLD_MARGIN)] ? $::env(DRIVE_HOLD_MARGIN) : 0.05}]
repair_hold_and_legalize $hold_margin $places $::env(REPORTS_DIR)/${eco_to}_repaired.rpt

# 6. Changed nets
# A net by a memory keeps the guides that it was routed on, and an old net with a new pin gets a
# link from the pin beside it; a new net gets its pins' box, with no Metal4 over a memory.
set changed [changed_nets $before $places]
set linked [lsort -unique [lmap link $links { lindex $link 0 }]]
set block [ord::get_db_block]
set boxed {}
set kept {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] && ([pins_near_boxes $net [dbu 1] $memories] || [$net getName] in $linked)} {
    lappend kept $net
  } else {
    lappend boxed $net
  }
}
box_guides $boxed
set clipped 0
foreach net $boxed {
  incr clipped [guides_off_memories $net $memories]
}
foreach link $links {
  lassign $link net_name new_pin old_pin
  set net [$block findNet $net_name]
  link_guides $net [db_pin $new_pin] [db_pin $old_pin]
}
unroute $changed
puts "drive: [llength $changed] changed nets routed again, [llength $boxed] inside their pins' box ($clipped Metal4 guides off the memories), [llength $kept] on their old guides, [llength $links] links"
# The detailed route runs in a session of its own (flow/lane/route.tcl). In this one it stopped in
# its pass over tiles of guides with an error from inside the router (vector<bool>::_M_fill_insert,
# rebuild_5's fourth ECO) and nothing saved, as the top's repeater stage had (flow/top/eco_repeaters.tcl).
save_stage ${eco_to}_edited
