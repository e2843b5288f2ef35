# arf_top: nets that the ECO's incremental route sent the long way, routed again in their own box
#
# The incremental global route of the timing ECO (flow/top/eco.tcl) gave some changed nets guides
# that run round most of the die: a two-pin net in the IFFT with its pins 86 um apart took 6,644 um
# of wire, one gate then took 10 ns, and 79 nets were over five times their pins' box (run
# top_eco_2, whose finish read setup -15.96 ns). Those nets lose their wires and guides here; each
# gets one guide per layer over its pins' box, widened by two global-routing cells and snapped to
# them, and the detailed router routes them inside it.

source flow/common/stage.tcl
source flow/top/routing.tcl
source flow/common/guides.tcl
# DETOUR_FROM and DETOUR_TO name the databases; a second pass can start from the first's.
set detour_from [expr {[info exists ::env(DETOUR_FROM)] ? $::env(DETOUR_FROM) : "5_5_eco"}]
set detour_to [expr {[info exists ::env(DETOUR_TO)] ? $::env(DETOUR_TO) : "5_6_detours_routed"}]
open_stage $detour_from.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# A net is detoured when its wire is over DETOUR_RATIO times its pins' half perimeter (plus 20 um)
# and over DETOUR_LEAST_UM long, and its pins' half perimeter is at most DETOUR_WIDEST_UM; with
# DETOUR_KEEP_MACRO_NETS a net with a macro in its pins' box, widened as below, keeps its wire,
# since it may have to go round a lane or a memory. The defaults are those of the layout that was
# signed off in its first pass: five times and 500 um, every box, every net (run top_eco_3, 77
# nets; finish setup -3.437 ns). Nets below that bar still ran up to eight times their length
# before the ECO, on the first rotator's path. Twice and 100 um with no bound on the box and macro
# nets kept (240 nets) left the router on its third iteration for half an hour and was stopped
# (run top_eco_4); 2.5 times, 120 um and boxes up to 400 um with macro nets kept missed the worst
# detour, beside a memory (run top_eco_5, -15.925 ns). The second pass, from the first's database,
# takes 2.5 times, 120 um and boxes up to 400 um, every net (run top_eco_6, 132 nets; -1.711 ns),
# with the settings in flow/top/top.mk.
set ratio [expr {[info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 5}]
set least [expr {[info exists ::env(DETOUR_LEAST_UM)] ? $::env(DETOUR_LEAST_UM) : 500}]
set widest [expr {[info exists ::env(DETOUR_WIDEST_UM)] ? $::env(DETOUR_WIDEST_UM) : 1e9}]
set keep_macro_nets [expr {[info exists ::env(DETOUR_KEEP_MACRO_NETS)] ? $::env(DETOUR_KEEP_MACRO_NETS) : 0}]
puts "detour: over $ratio times the pins' box and $least um, boxes up to $widest um, nets by macros kept: $keep_macro_nets"
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [dbu 14.4]
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set length [wire_length [$net getWire]]
  lassign [pin_box $net] x1 y1 x2 y2
  set half_perimeter [expr {$x2 - $x1 + $y2 - $y1 + [dbu 20]}]
  if {$length <= $ratio * $half_perimeter || $length <= [dbu $least]} continue
  if {$x2 - $x1 + $y2 - $y1 > [dbu $widest]} continue
  set blocked 0
  foreach box [expr {$keep_macro_nets ? $macro_boxes : {}}] {
    lassign $box mx1 my1 mx2 my2
    if {$x1 - $margin < $mx2 && $x2 + $margin > $mx1 && $y1 - $margin < $my2 && $y2 + $margin > $my1} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend detoured $net
    puts [format "detour: %s %.1f um of wire, pins' half perimeter %.1f um" [$net getName] \
      [microns $length] [microns [expr {$x2 - $x1 + $y2 - $y1}]]]
  }
}
puts "detour: [llength $detoured] nets"

# New wires inside the pins' box. The detailed route runs in a session of its own (flow/top/route.tcl
# with ROUTE_FROM): in this one, the second pass of top_rebuild_9 stopped in the router's pass over
# tiles of guides with an error from inside it (vector<bool>::_M_fill_insert) and nothing saved.
box_guides $detoured
global_connect
save_stage [string map {_routed _edited} $detour_to]
