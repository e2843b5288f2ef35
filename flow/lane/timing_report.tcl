# Slack by corner and clock arrivals for the lane's back-end stages

proc report_corner_slack {} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner {*}$figures]
  }
}

# report_clock_skew also counts the clock gates, which sit early on purpose, so the registers'
# own spread and the memories' offsets are listed apart.
proc report_clock_arrivals {memories} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {pin corners} $registers {
      lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s corner: %d register clock pins from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    foreach memory $memories {
      set pin [get_pins $memory/A_CLK]
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
      puts [format "  %s clock %.3f ns, %+.3f ns from the mean" $memory $arrival [expr {$arrival - $mean}]]
    }
  }
}
