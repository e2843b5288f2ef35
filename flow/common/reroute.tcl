# Detailed route of an ECO's changed nets, with every guide one global-routing cell wide
#
# The router's fourth iteration, its pass over tiles of guides, stopped with an error from inside it
# (vector<bool>::_M_fill_insert) whenever an ECO gave nets guides over their pins' whole box and
# violations were left after three iterations: rebuild_5's drive ECO (at 90%, 7 violations left),
# top_rebuild_9's second detour pass, and the signed-off history's repeater stage (design review
# finding 8). It did so in the session of the edits and alone alike, and with another seed
# (-or_seed 7). The global router's own guides, on which every full route passed that iteration,
# are one cell wide across their layer's direction. Here each guide that spans more than one cell
# both ways becomes strips one cell wide along its layer's preferred direction, over the same area,
# with the same via layer and pin mark, before the route.

proc guides_as_strips {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  # The cells are square and evenly spaced from the grid's first lines, the last one cut by the die.
  set origin_x [lindex $lines_x 0]
  set origin_y [lindex $lines_y 0]
  set pitch_x [expr {[lindex $lines_x 1] - $origin_x}]
  set pitch_y [expr {[lindex $lines_y 1] - $origin_y}]
  set nets 0
  set added 0
  foreach net [$block getNets] {
    set wide {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] > $pitch_x && [$box dy] > $pitch_y} {
        lappend wide $guide
      }
    }
    if {[llength $wide] == 0} continue
    incr nets
    foreach guide $wide {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set to_term [$guide isConnectedToTerm]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [expr {$horizontal ? [list $y1 $y2 $origin_y $pitch_y] : [list $x1 $x2 $origin_x $pitch_x]}] low high origin pitch
      set cuts [list $low]
      for {set line [expr {$origin + (($low - $origin) / $pitch + 1) * $pitch}]} {$line < $high} {incr line $pitch} {
        lappend cuts $line
      }
      lappend cuts $high
      odb::dbGuide_destroy $guide
      foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        set strip [odb::Rect]
        if {$horizontal} {
          $strip init $x1 $from $x2 $to
        } else {
          $strip init $from $y1 $to $y2
        }
        set copy [odb::dbGuide_create $net $layer $via_layer $strip 0]
        $copy setIsConnectedToTerm $to_term
        incr added
      }
    }
  }
  puts "guides as strips: $nets nets, $added strips"
}

# The detailed route of an ECO stage, on strips; args go to detailed_route.
proc eco_detailed_route {report args} {
  guides_as_strips
  detailed_route -output_drc $report {*}$args -verbose 1
}
