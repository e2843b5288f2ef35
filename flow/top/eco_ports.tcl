# arf_top setup repair on the routed layout, with the port budgets read as the final report reads them
#
# The port budgets are set against the register whose clock arrival lies nearest the mean
# (at_mean_arrival in the constraints), and that register is chosen when the constraints are read.
# The hold rounds read the constraints before the extraction, and chose a register 0.19 ns later at
# slow than the final report and sign-off, which read them on the extraction: after the clock pin
# buffers, u_lane1/scan_out[7] to scan_out[15] read +0.021 ns in the hold round's session and
# -0.098 ns in the final report (run top_rebuild_12; sign-off -0.088 ns, 4 scan_out ports by 0.213
# ns in all, run top_slack_1). This stage reads the constraints again after the parasitics, as the
# final report does. It takes out the repeaters that PORTS_UNBUFFER names, copies tree buffers over
# the fanout limit, moves late port registers ahead of their leaf buffer, buffers the lane pins that
# miss a slew or capacitance limit, and then sizes up buffers on each path at slow that has less
# than the margin, one buffer at a time: of every buffer on the path and every larger size, the one
# that gains the path most is kept, while the corner's worst slack and total negative slack get no
# worse and no new slew or capacitance miss appears. A hold repair follows, then legalization of the
# changed cells only, and the changed nets are routed inside their pins' box, as the hold rounds do.
# Resizing leaves every net's extracted parasitics in place; new and merged nets are estimated. The
# flow's own setup repair (repair_timing -setup) crashes in this session with signal 11 in
# grt::GlobalRouter::getPinGridPositions, from its buffer and unbuffer moves (probes on 5_21_clock).
# PORTS_FROM and PORTS_TO name the databases; PORTS_MARGIN is the setup margin (ns).

source flow/common/stage.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
source flow/top/electrical.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
set ports_from $::env(PORTS_FROM)
set ports_to $::env(PORTS_TO)
set margin $::env(PORTS_MARGIN)
open_stage $ports_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Parasitics first, extracted in a session of their own (flow/common/extract.tcl), then the
# constraints again, so that the budgets' reference register is chosen on the extraction.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_corner_spefs $ports_from
read_constraints $::env(SDC_FILE)
utl::teeFileBegin $::env(REPORTS_DIR)/${ports_to}_before.rpt
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -digits 3 -fields {cap slew fanout}
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_scene [sta::find_scene slow]

proc slow_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_scene $::slow_scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow_scene max]]
}

# The pins that miss a slew or capacitance limit, by name
proc electrical_misses {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach line [split [utl::teeStringEnd] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  lsort -unique $pins
}

proc endpoint_slack {endpoint} {
  worst_slack -path_delay max -to $endpoint -corner slow
}

# The buffers on the worst path at slow to an endpoint, with their masters
proc path_buffers {endpoint} {
  set path [lindex [find_timing_paths -path_delay max -to $endpoint -corner slow] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {$master in $::buffer_sizes} {
      lappend buffers [list [get_full_name $cell] $master]
    }
  }
  return $buffers
}

# One buffer one or more sizes up on the path to an endpoint: the best trial that banned does not
# name (as cell/master), or "" when none gains
proc best_upsize {endpoint banned} {
  set start [endpoint_slack $endpoint]
  lassign [slow_figures] worst tns
  set best ""
  set best_slack [expr {$start + 0.002}]
  foreach entry [path_buffers $endpoint] {
    lassign $entry name master
    set cell [get_cells $name]
    foreach size [lrange $::buffer_sizes [expr {[lsearch $::buffer_sizes $master] + 1}] end] {
      if {"$name/$size" in $banned} continue
      replace_cell $cell [lindex [get_lib_cells */$size] 0]
      set slack [endpoint_slack $endpoint]
      lassign [slow_figures] trial_worst trial_tns
      if {$slack > $best_slack && $trial_worst >= $worst - 1e-6 && $trial_tns >= $tns - 1e-6} {
        set best [list $name $master $size]
        set best_slack $slack
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  return $best
}

# New nets are estimated; every other net keeps its extracted values.
remove_fillers
estimate_parasitics -placement
read_corner_spefs $ports_from

# Repeaters that slow a path more than their wire would
# PORTS_UNBUFFER names repeaters to take out. On the clock pins' extraction of top_rebuild_12 the
# route from u_lane1/scan_out[7] to scan_out[15] (1.7 mm) has buf_16 repeaters 107 and 117 um apart
# (wire16360, wire16359), 0.11 ns each, and the one from u_lane0/scan_out[7] to scan_out[7] a buf_8
# (wire5283) 12 um before the port's own buffer. Taking them out read +0.092 and -0.071 ns on
# those ports in a probe session (from -0.098 and -0.078 ns); the port buffer output16234
# (sg13g2_buf_2) then gains by its size, which the sizing below finds.
if {[info exists ::env(PORTS_UNBUFFER)] && [llength $::env(PORTS_UNBUFFER)]} {
  foreach name $::env(PORTS_UNBUFFER) {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "ports: no repeater $name"
    }
  }
  remove_buffers {*}$::env(PORTS_UNBUFFER)
  puts "ports: [llength $::env(PORTS_UNBUFFER)] repeaters taken out"
}

# Tree buffers over the fanout limit
# Each clock tree buffer that drives more than the kit's 8 pins, antenna diodes left out as
# sign-off leaves them out, gets a copy of its own master on the same input net, beside the half of
# those pins farthest from it, which the copy then drives, as the lane's drive round does
# (flow/lane/eco_drive.tcl): the top's tree left clkbuf_1_0_0_u_ifft.u_radix4.pop_clk and
# clkbuf_1_1_0_u_ifft.u_radix4.pop_clk with 16 each (sign-off run top_slack_2 on top_rebuild_12).
# A copy keeps the pins' insertion delay, where a buffer after the driver would add a stage.
set block [ord::get_db_block]
set fanout_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set cell [$driver getInst]
  set master [$cell getMaster]
  if {![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
    error "ports: [$net getName] has [llength $loads] loads behind [$cell getName], which is no buffer"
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
  [$copy findITerm A] connect [[$cell findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr fanout_copies
  puts "ports: $name drives [llength $moved] of the [llength $loads] loads of [$net getName]"
}
puts "ports: $fanout_copies tree buffers copied for fanout"

# Port registers clocked late
# Sign-off holds each register that a port's path starts or ends at to within 0.5 ns of the clk
# registers' mean arrival. On top_rebuild_12, u_ifft.u_output.spare_valid (from dma_ready) came
# 0.62 ns after the mean at slow (sign-off run top_slack_3), its leaf buffer clkbuf_leaf_100_clk_regs
# standing two clock repeaters beyond its branch. Each port register whose arrival at slow lies more
# than PORTS_LATE (ns) after the mean gets a buffer of its own: a copy of the nearest leaf buffer whose
# registers lie within PORTS_LEAF_WINDOW (ns) of the mean on average, at that leaf's place and on its
# input net. spare_valid's own leaf stands 260 um from it at the end of a 2 mm branch; moved to that
# leaf's input net, its clock pin read 320 ps of slew at typical against 150 ps (top_slack_4), and
# with a copy of that leaf it read 0.69 ns after the mean (top_slack_5). Every leaf within 250 um of
# either register drives registers 0.29 to 0.61 ns after the mean on average at slow, and the
# nearest within 0.15 ns of it stands 1.8 mm away (top_rebuild_12).
if {[info exists ::env(PORTS_LATE)]} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set arrivals [dict create]
  set clock_pins [dict create]
  dict for {pin corners} $latencies {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    dict set clock_pins [get_full_name $pin] $pin
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  # Data inputs and outputs only: resets, scan and test controls reach every register.
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode|rst_n|aresetn)} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set port_registers {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -corner slow -group_path_count 20000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow -group_path_count 20000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set port_registers [lsort -unique $port_registers]
  # Each clk leaf buffer with the offsets of its registers from the mean
  set leaf_offsets [dict create]
  dict for {pin_name arrival} $arrivals {
    set driver [driver_iterm [[sta::sta_to_db_pin [dict get $clock_pins $pin_name]] getNet]]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {[string match clkbuf_leaf_*_clk_regs $driver_name]} {
      dict lappend leaf_offsets $driver_name [expr {$arrival - $mean}]
    }
  }
  set late 0
  set copies {}
  foreach name $port_registers {
    if {![dict exists $arrivals $name/CLK]} continue
    set offset [expr {[dict get $arrivals $name/CLK] - $mean}]
    if {$offset <= $::env(PORTS_LATE)} continue
    set clock_iterm [sta::sta_to_db_pin [dict get $clock_pins $name/CLK]]
    lassign [iterm_xy $clock_iterm] rx ry
    # The nearest leaf whose registers' mean lies within PORTS_LEAF_WINDOW of the clk mean
    set best ""
    set best_distance 0
    dict for {leaf_name offsets} $leaf_offsets {
      set leaf_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {abs($leaf_mean) > $::env(PORTS_LEAF_WINDOW)} continue
      lassign [iterm_xy [[$block findInst $leaf_name] findITerm X]] lx ly
      set distance [expr {abs($lx - $rx) + abs($ly - $ry)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_name
        set best_distance $distance
        set best_mean $leaf_mean
      }
    }
    if {$best eq ""} {
      error "ports: no leaf buffer within [format %.3f $::env(PORTS_LEAF_WINDOW)] ns of the clk mean"
    }
    set leaf_inst [$block findInst $best]
    set copy_name ${best}_port_$late
    set copy [odb::dbInst_create $block [$leaf_inst getMaster] $copy_name]
    $copy setLocation {*}[$leaf_inst getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    $clock_iterm disconnect
    $clock_iterm connect $copy_net
    puts [format "ports: %s, %.3f ns after the clk mean at slow, to a copy of %s (its registers %+.3f ns), %.1f um away" \
      $name $offset $best $best_mean [microns $best_distance]]
    lappend copies $copy_name
    incr late
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $latencies {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[get_full_name [get_nets -of_objects $pin]] in [lmap copy $copies { string cat $copy _net }]} {
      puts [format "ports: %s now %.3f ns after the clk mean at slow" $register \
        [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]]
    }
  }
  puts [format "ports: %d port registers, mean %.3f ns at slow, %d moved" [llength $port_registers] $mean $late]
}

# Slew and capacitance misses on the extraction: the clock pins' round leaves three, at lane pins
# (u_lane3/in_data[52] 0.53 ns of slew against 0.5 ns, u_lane1/out_data[16] and u_lane0/cfg_rdata[21]
# at their capacitance limits, top_rebuild_12), which get buffers as the hold rounds give them.
repair_electrical

# A lane output whose load outside the lane is all within 30 um can still miss its capacitance limit
# on the wire to antenna diodes placed further out: u_lane0/cfg_rdata[21] drives 176 fF of its own
# pin and 22 fF on the top, 17 fF of it wire to two diodes 18 and 23 um away on either side and a pin
# buffer 21 um away (top_rebuild_12). The diodes of such a net move beside the lane's pin.
foreach pin_name [electrical_violators] {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
  lassign [iterm_xy $iterm] px py
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    $inst setLocation $px $py
    puts "ports: [$inst getName] beside $pin_name"
  }
}

set misses [electrical_misses]
set endpoints [lmap path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
    -endpoint_path_count 1 -corner slow] { get_full_name [get_property $path endpoint] }]
puts "ports: [llength $endpoints] endpoints under [format %.3f $margin] ns at slow"
set banned {}
foreach endpoint_name $endpoints {
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $endpoint_name]
  }
  while {[endpoint_slack $endpoint] < $margin} {
    set move [best_upsize $endpoint $banned]
    if {$move eq ""} break
    lassign $move name master size
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    if {[electrical_misses] ne $misses} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      lappend banned $name/$size
      puts "ports: $name to $size adds a slew or capacitance miss; left at $master"
      continue
    }
    puts [format "ports: %s from %s to %s, %s at %.3f ns" $name $master $size $endpoint_name \
      [endpoint_slack $endpoint]]
  }
  puts [format "ports: %s at %.3f ns" $endpoint_name [endpoint_slack $endpoint]]
}
utl::teeFileBegin $::env(REPORTS_DIR)/${ports_to}_sized.rpt
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
utl::teeFileEnd

repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1 -verbose
fence_strip_cells
legalize_changed $places
report_edits $::env(REPORTS_DIR)/${ports_to}_repaired.rpt

# Changed nets, routed inside their pins' box; one by a lane keeps the guides it was routed on
set changed [changed_nets $before $places]
if {[llength $changed] == 0} {
  error "ports: the repair changed no net"
}
set lanes [macro_boxes arf_lane]
set boxed {}
set kept {}
foreach net $changed {
  if {[pins_near_boxes $net [dbu 30] $lanes] && [llength [$net getGuides]] > 0} {
    lappend kept $net
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend boxed $net
  }
}
box_guides $boxed
unroute $changed
puts "ports: [llength $changed] changed nets routed again, [llength $boxed] inside their pins' box, [llength $kept] by a lane on their old guides"
place_fill
global_connect
eco_detailed_route $::env(REPORTS_DIR)/${ports_to}_drc.rpt
save_stage $ports_to
