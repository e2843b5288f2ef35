# Flat timing of the top with its hardened lanes, for sta: one corner and mode a run

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
switch -- $corner {
    slow { set judged max }
    fast { set judged min }
    default {
        puts "FLAT FAIL: FLAT_CORNER must be slow or fast, not '$corner'"
        exit 1
    }
}
source [file join [file dirname [info script]] flat_load.tcl]

# Worst paths
# Input pins are listed, so that a net's delay and the slew at its far end have lines of their own.
# Without them a load's wire delay is added into the next cell's line under the driver's slew (run
# flat_9: 2.578 ns on lane 0's scan_in[3] delay cell, 1.188 ns of it the top's wire, below the
# driver's 0.638 ns where the cell's input reads 2.30 ns).
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_tns -digits 3

# Verdict
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
set slack [expr {$judged eq "max" ? $setup : $hold}]
set check [expr {$judged eq "max" ? "setup" : "hold"}]
# An analysis without constrained paths reports a huge slack.
if {$slack > 1e6} {
    give_up "no constrained $check path at $corner/$mode"
}
if {$slack < 0} {
    give_up [format "%s slack %.3f ns at %s/%s" $check $slack $corner $mode]
}
puts [format "FLAT PASS: %s slack %.3f ns at %s/%s" $check $slack $corner $mode]
exit 0
