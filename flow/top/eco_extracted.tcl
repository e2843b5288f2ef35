# arf_top second timing ECO, on the routed top after the detour passes
#
# The first ECO (flow/top/eco.tcl) repaired on parasitics that were estimated from placement for
# every net that it changed, and the incremental global route then took many of those nets the long
# way; two detour passes (flow/top/eco_detours.tcl) brought most of them back. What is left is
# timing on wires as they are routed now (run top_signoff_4 on top_final_3): a buf_1 in IFFT stage
# 4 driving 327 fF (1.70 ns), a reset tree of buf_1 chains to the IFFT (recovery -0.597 ns), 15 slew
# and 15 capacitance misses, and one register, u_cfg_hub.event_pulse[4], hung on a branch net of
# the clock tree 800 um from its buffer (220.8 ps at its clock pin at typical).
#
# This round repairs on the routed layout's extracted parasitics. Unlike the first round, cells that the
# repair leaves alone are locked while the new and resized cells are legalized, so that only the
# nets of those cells change; and a changed net whose pins' box stays clear of the lanes gets one
# guide per layer over that box (flow/common/guides.tcl) in place of the incremental global route's.
# ECO_FROM and ECO_TO name the databases.

source flow/common/stage.tcl
source flow/top/timing_report.tcl
source flow/top/routing.tcl
source flow/common/guides.tcl
source flow/common/eco.tcl
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_7_detours"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_8_eco_routed"}]
open_stage $eco_from.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Parasitics, extracted from the same database in a session of their own (flow/common/extract.tcl)
read_extracted_timing $eco_from
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_before.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

set before [net_connections]
set places [cell_places]

# A register on a branch of the clock tree
# The tree builder left u_cfg_hub.event_pulse[4] on the branch net that also feeds three leaf
# buffers, driven by a buffer 800 um away: its clock pin read 220.8 ps at typical, over the
# specification's 150 ps (run top_signoff_4). It moves to the output of the nearest of those leaf
# buffers that drives fewer than eight pins, one buffer later (about 0.13 ns at slow); its own paths have over 0.3 ns of hold and
# 6.7 ns of setup slack in that run.
proc move_to_leaf {inst_name} {
  set block [ord::get_db_block]
  # The database keeps the brackets of a register's name escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "clock: no register $inst_name"
  }
  set clock_pin [$inst findITerm CLK]
  set branch [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set nearest ""
  set leaf_master ""
  foreach iterm [$branch getITerms] {
    set leaf [$iterm getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [$iterm isOutputSignal]} continue
    set leaf_master [$leaf getMaster]
    # The kit's fanout limit of 8 holds on clock nets too: a full leaf took a ninth sink in run
    # top_eco_8.
    if {[llength [[[$leaf findITerm X] getNet] getITerms]] > 8} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    # A later round finds the register on its leaf already.
    set driver [lindex [lmap iterm [$branch getITerms] {
      if {![$iterm isOutputSignal]} continue
      [$iterm getInst] getName
    }] 0]
    if {[string match clkbuf_leaf_* $driver]} {
      puts "clock: $inst_name is on the leaf net [$branch getName]"
      return
    }
    if {$leaf_master eq ""} {
      error "clock: $inst_name is on [$branch getName], which feeds no leaf buffer"
    }

    # Every leaf on the branch is full, so the register gets a leaf buffer of its own beside it.
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_leaf_eco_[$clock_pin getId]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "clknet_leaf_eco_[$clock_pin getId]"]
    $leaf_net setSigType CLOCK
    foreach mterm [$leaf_master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm [$mterm getName]] connect $leaf_net
      } else {
        [$buffer findITerm [$mterm getName]] connect $branch
      }
    }
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts "clock: $inst_name moved from [$branch getName] behind a new [$leaf_master getName], [$buffer getName]"
    return
  }
  set leaf_net [[$nearest findITerm X] getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  puts [format "clock: %s moved from %s to %s, %.1f um from its buffer" $inst_name [$branch getName] \
    [$leaf_net getName] [microns $nearest_distance]]
}
# Every register that the tree left on such a branch net moves so; the signed-off history had one,
# u_cfg_hub.event_pulse[4].
proc registers_on_branches {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves 0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [$inst getName]]} {
        incr leaves
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        # move_to_leaf takes the name as the timer writes it, without the database's escapes.
        lappend registers [string map {\\[ [ \\] ]} [$inst getName]]
      }
    }
    if {$leaves} {
      lappend names {*}$registers
    }
  }
  return $names
}
set on_branches [registers_on_branches]
puts "clock: [llength $on_branches] registers on branch nets of the tree"
foreach name $on_branches {
  move_to_leaf $name
}

# Useful skew at the rotators' adder
# Each IFFT rotator sums its two products, rounds and saturates in one cycle into real_part (on the
# mid-step gated clock) and out_data (on the end-step gated clock), with the add or subtract chosen
# by end_step; those paths were the worst after the extracted repair (run top_eco_7: -0.930 ns on
# u_ifft.g_rotate[0].u_rotate.real_part[6]). Their capture clocks come about 0.6 ns ahead of
# end_step's. ECO_SKEW lists register patterns; each group of them on one leaf net whose worst
# setup slack is negative gets its clock later by an sg13g2_buf_8 that drives their clock pins and,
# ahead of it, up to three sg13g2_dlygate4sd3_1 (one for each 0.6 ns missed, beyond 0.05 ns), as
# far as the paths that they launch have the delay to spare with 0.3 ns left and those that they
# capture have the hold slack. Hold is repaired below.
proc path_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc delay_capture_clocks {patterns} {
  set groups [dict create]
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $cell
    }
  }
  # Each sg13g2_dlygate4sd3_1 adds about 0.55 ns at slow and the sg13g2_buf_8 0.1 ns (two and the
  # buffer took u_ifft.g_rotate[0].u_rotate.real_part[6] from -1.397 to -0.198 ns on top_final_3).
  set stage_delay 0.6
  # At fast each adds about 0.25 ns; three of them took so much hold from the adder's short paths
  # that hold repair put delay cells on its long ones (run top_eco_8: finish -0.726 ns).
  # So the delay also stays within the hold slack at fast of the paths that the group captures,
  # less 0.1 ns (0.15 ns left most of the end-step groups without a delay cell, run top_eco_9).
  set fast_stage_delay 0.25
  set count 1
  dict for {net cells} $groups {
    set clock_pins [lmap cell $cells { get_pins -of_objects $cell -filter "lib_pin_name == CLK" }]
    set data_pins [lmap cell $cells { get_pins -of_objects $cell -filter "lib_pin_name == D" }]
    set capture [path_slack max -to $data_pins]
    set launch [path_slack max -from $clock_pins]
    set hold [path_slack min -to $data_pins -corner fast]
    if {$capture >= 0} continue
    set stages [expr {min(3, max(0, int(ceil((0.05 - $capture) / $stage_delay))))}]
    if {-$capture <= 0.05} {
      set stages 0
    }
    while {$stages > 0 && $launch < $stages * $stage_delay + 0.45} {
      incr stages -1
    }
    while {$stages > 0 && $hold < $stages * $fast_stage_delay + 0.1} {
      incr stages -1
    }
    puts [format "skew: %s, %d registers: capture %.3f ns, launch %.3f ns, hold at fast %.3f ns, %d delay cells" \
      $net [llength $cells] $capture $launch $hold $stages]
    if {$hold < 0.1} continue
    set masters [lrepeat $stages sg13g2_dlygate4sd3_1]
    lappend masters sg13g2_buf_8
    set count [insert_clock_chain $net $clock_pins $masters skew_buf skew_net $count]
  }
  puts "skew: [expr {$count - 1}] cells inserted"
}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW) ne ""} {
  delay_capture_clocks $::env(ECO_SKEW)
}

# Repair
remove_fillers
global_route -start_incremental
# Nets that the repair changes are estimated from placement; the others keep their extracted
# parasitics, read again over the estimates (as in flow/top/eco.tcl). The changed nets will be
# routed inside their pins' box, where the estimate holds better than it did in the first round; the
# setup margin covers the rest.
estimate_parasitics -placement
read_corner_spefs $eco_from
repair_design -slew_margin 10 -cap_margin 10
# Buffer removal stays off: it would take out the channel feedthroughs (flow/top/feedthrough.tcl).
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_iterations 400 -verbose
remove_buffer_chains $places 4
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
# Setup once more, around the hold repair's delay cells.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_iterations 200 -verbose

# Legalization of the new and resized cells only
fence_strip_cells
legalize_changed $places
utl::teeFileBegin $::env(REPORTS_DIR)/${eco_to}_repaired.rpt
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# Changed nets
# A net whose pins changed, or that reaches a cell that was added, moved or resized, loses its
# wires. The incremental global route gives it guides; those of a net whose pins' box, widened by
# 30 um, meets no lane are then replaced by one guide per layer over that box.
set changed_nets [changed_nets $before $places]
unroute $changed_nets
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${eco_to}_congestion.rpt
set lanes [macro_boxes arf_lane]
set boxed {}
foreach net $changed_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![pins_near_boxes $net [dbu 30] $lanes]} {
    lappend boxed $net
  }
}
box_guides $boxed
puts "eco: [llength $changed_nets] changed nets, [llength $boxed] of them with guides over their pins' box"
place_fill
global_connect
release_congested_guides
eco_detailed_route $::env(REPORTS_DIR)/${eco_to}_drc.rpt -drc_report_iter_step 5
save_stage $eco_to
