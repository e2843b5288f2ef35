# Slew and load at every lane pin of the assembled top, for sta: one corner a run, rows to LANE_PIN_SLEW_ROWS

source [file join [file dirname [info script]] flat_load.tcl]
set rows_file [setting LANE_PIN_SLEW_ROWS ""]
if {$rows_file eq ""} {
    give_up "LANE_PIN_SLEW_ROWS names no file"
}
set scene [sta::cmd_scene]

proc worst_slew {pins} {
    set worst ""
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst eq "" || $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc leaf_pins {net direction} {
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {![get_property $pin is_hierarchical]} {
            lappend found $pin
        }
    }
    return $found
}

# Pins
# An input's slew is the worst at the lane's own cells on its net, which sit a short lane wire past
# the pin (a flat session has no timing node at a hierarchical pin). An output's is the worst at
# the top's cells that it drives. The load is the whole net's capacitance, wire of both levels and
# pins, which the driver at either end sees.
set rows [open $rows_file w]
set count 0
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set outer [get_nets -quiet -of_objects $pin]
        set inner [[$pin term] net]
        if {$direction eq "input"} {
            set measured [leaf_pins $inner input]
            set drivers [leaf_pins $outer output]
        } else {
            set measured [leaf_pins $outer input]
            set drivers [leaf_pins $inner output]
        }
        set net [expr {[llength $outer] ? $outer : $inner}]
        set load ""
        if {$net ne "" && $net ne "NULL"} {
            set load [format %.4f [expr {[$net capacitance $scene max] * 1e12}]]
        }
        set slew [worst_slew $measured]
        if {$slew ne ""} {
            set slew [format %.4f $slew]
        }
        set driver [join [lmap item $drivers {get_full_name $item}] " "]
        puts $rows [join [list $instance [get_property $pin name] $direction $slew $load $driver [llength $measured]] \t]
        incr count
    }
}
close $rows
puts "lane pins: $count rows at $corner/$mode into $rows_file"
exit 0
