# Slack by corner and clock arrivals for the top's back-end stages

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

# The registers' own spread for each clock, without clock gates and macros, then the lanes' and
# the delay lines' clock pins against the clk registers' mean.
proc report_clock_arrivals {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set macro_pins [get_pins {u_lane*/clk u_ifft.u_delay*.u_macro/A_CLK u_ifft.u_delay*.u_macro/B_CLK}]
  foreach corner $::env(CORNERS) {
    set means {}
    foreach clock {clk aclk} {
      set arrivals {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set means $clock $mean
      puts [format "%s corner: %s reaches %d register clock pins from %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $corner $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    foreach pin $macro_pins {
      set arrival [pin_arrival $pin clk $corner]
      if {$arrival eq ""} continue
      puts [format "  %s %.3f ns, %+.3f ns from the clk mean" [get_full_name $pin] $arrival \
        [expr {$arrival - [dict get $means clk]}]]
    }
  }
}

# Worst slew at any register, clock gate or macro clock pin, by corner. The lines are returned
# rather than printed, because report_slews is captured here and no capture can run inside another,
# so the caller must run this ahead of utl::teeFileBegin.
proc clock_slew_lines {} {
  set pins [concat [all_registers -clock_pins] [get_pins {u_lane*/clk u_ifft.u_delay*.u_macro/A_CLK u_ifft.u_delay*.u_macro/B_CLK}]]
  set lines {}
  foreach corner $::env(CORNERS) {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      utl::redirectStringBegin
      report_slews -scenes $corner -digits 3 $pin
      set line [utl::redirectStringEnd]
      foreach slew [regexp -all -inline {[0-9.]+(?=\s|$)} [lrange $line 1 end]] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    lappend lines [format "%s corner: worst clock pin slew %.3f ns at %s" $corner $worst $worst_pin]
  }
  return $lines
}
