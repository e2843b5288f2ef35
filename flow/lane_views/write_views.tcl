# Abstract LEF and one corner's Liberty of the lane, for the top

source flow/common/stage.tcl

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LANE_DB)

# Constraints without a clock driver
source flow/lane_views/clock_drive.tcl
read_constraints_clock_undriven $::env(SDC_FILE)

# Exceptions on the lane's ports are dropped so that every port keeps its
# arcs in the model (a false hold path on rst_n left it without a removal
# arc). The top applies its own exceptions to these pins.
unset_path_exceptions -from [all_inputs]

# Parasitics and clocks
# A routed lane brings its extracted parasitics, one file for each corner.
# A placed lane has no clock tree yet and is modelled with ideal clocks. Once
# the clock port drives fewer pins than there are registers, the tree is in.
set spef [expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
set spef [file join [file dirname $::env(LANE_DB)] $spef]
if {[file tail $::env(LANE_DB)] eq "6_final.odb"} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $clock_loads] < [llength [all_registers]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The body of a macro's one OBS section in LEF text
proc obs_section {text name} {
  set start [string first "\n  OBS\n" $text]
  if {$start < 0 || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0} {
    error "$name: expected one OBS section"
  }
  set end [string first "\n  END\n" $text $start]
  if {$end < 0} {
    error "$name: OBS section without its END"
  }
  return [string range $text [expr {$start + 7}] [expr {$end - 1}]]
}

# Obstructions
# The abstract with -bloat_occupied_layers covers every layer with one box, the extent of all the
# lane's shapes. At the edges that box took in the whole band out to the outermost pin stub: on
# Metal1 the top's rows abutting the lane read as shorts with it (run top_signoff_1), and a box
# that reached 3.4 um further east than the earlier lane's left the top's feedthroughs in the
# channel with 109 shorts that the router did not clear (run top_eco_1, stopped). Each layer
# therefore keeps one box for the inside of the lane, at least `margin` um from every edge, and
# outside it the lane's own shapes, each bloated by the layer's spacing (write_abstract_lef
# -bloat_factor 1): about 1,400 rectangles, the pin stubs and the few wires near an edge.
proc edge_exact_obstructions {lef margin} {
  set exact_lef $lef.exact
  write_abstract_lef -bloat_factor 1 $exact_lef
  set file [open $exact_lef]
  set exact [read $file]
  close $file
  file delete $exact_lef
  # string first, since Tcl's non-greedy regexp takes too long over the 30 MB file
  set exact_obs [obs_section $exact $exact_lef]
  set layers {}
  set rects [dict create]
  foreach line [split $exact_obs \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend layers $layer
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend rects $layer [list $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      error "$exact_lef: unread line in OBS: $line"
    }
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set obs "  OBS\n"
  set edge_count 0
  foreach layer [lsort -unique $layers] {
    set boxes [dict get $rects $layer]
    set inner {}
    foreach index {0 1 2 3} function {min min max max} bound [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] {
      set extent [tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]]
      lappend inner [expr {$function eq "min" ? max($extent, $bound) : min($extent, $bound)}]
    }
    lassign $inner ix1 iy1 ix2 iy2
    append obs "    LAYER $layer ;\n"
    # A layer whose shapes all lie near the edges has no inner box.
    if {$ix1 < $ix2 && $iy1 < $iy2} {
      append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$inner]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 >= $ix1 && $y1 >= $iy1 && $x2 <= $ix2 && $y2 <= $iy2} continue
      append obs "     RECT  $x1 $y1 $x2 $y2 ;\n"
      incr edge_count
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  obs_section $text $lef
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  set text "[string range $text 0 $start]$obs[string range $text [expr {$end + 1}] end]"
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: obstructions on [llength [lsort -unique $layers]] layers, $edge_count rectangles outside the inner boxes"
}

# A first line that says how a view is made, in the view's comment syntax
proc mark_generated {path comment_start comment_end} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file "${comment_start}Generated by flow/lane_views/write_views.tcl (make views-lane) from the lane's final layout;\
    the copy under views/arf_lane is compared with a fresh one at sign-off. Do not edit.$comment_end"
  puts -nonewline $file $text
  close $file
}

# Views
write_timing_model -library_name arf_lane_$corner -cell_name arf_lane \
  $::env(RESULTS_DIR)/arf_lane_$corner.lib
mark_generated $::env(RESULTS_DIR)/arf_lane_$corner.lib "/* " " */"
# The budget table's limits go on the pins: max_transition on each input and max_capacitance on each
# output (the lane's own net on the pin plus the budget), so that the top's repair and its sign-off's
# electrical check hold the top to the lane's budgets (Clydesdale-ARF integration notes, Lane port
# budgets).
exec python3 flow/lane_views/pin_limits.py $::env(RESULTS_DIR)/arf_lane_$corner.lib flow/lane/port_budgets.csv \
  $::env(RESULTS_DIR)/arf_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/arf_lane.lef
  edge_exact_obstructions $::env(RESULTS_DIR)/arf_lane.lef 8.0
  mark_generated $::env(RESULTS_DIR)/arf_lane.lef "# " ""
}
