# Clock trees of the assembled top with its hardened lanes, for sta: one corner and mode a run

# Limits
# Clock-pin slew at typical, the specification's limit, held here on every pin of the tree
set limit_slew_typical_ns 0.150
# Port registers from the mean at every corner, with macros: 3% of the period or 500 ps, whichever is wider
set limit_port_period_pct 3.0
set limit_port_ns 0.500
# Proposed: a lane's register mean from the top's, the port registers' window, since each level's budgets count from its own mean
set limit_lane_offset_ns 0.500
# Proposed: capture less launch at an aclk/clk crossing, the same window, since a crossing's two ends hang on different trees
set limit_crossing_ns 0.500
# Proposed: a level's register spread at slow and fast, a guard on the tree just above the useful skew that the ECOs placed
set limit_level_skew_period_pct 25.0

set ::env(FLAT_REPORT) CLOCK
source [file join [file dirname [info script]] flat_load.tcl]

# Arrivals
# Insertion delays are taken without the 5% derates, which move early and late arrivals apart
# by the same fraction, so the figures are the tree's own.
unset_timing_derate
set groups [concat top $instances]
proc group_of {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}
proc cell_kind {cell} {
    if {[info exists ::tree(unloaded,[get_full_name $cell])]} {
        return load
    }
    switch -glob -- [get_property $cell ref_name] {
        *slgcp* - *lgcp* { return gate }
        *inv* { return inverter }
        *mux* { return mux }
        *buf* - *dly* { return buffer }
        default { return other }
    }
}

# Tree walk
# From the clock's port along wires and along cell arcs whose output carries the clock. The walk
# stops at a pin with a clock-to-output arc, a register's or a macro's. Each load keeps the number
# of cells before it, inside its own level and in all, and whether the clock is inverted there.
proc walk_tree {clock} {
    global tree
    array unset tree
    set tree(sinks) {}
    set tree(loads) {}
    set tree(cells) {}
    set source [lindex [get_property $clock sources] 0]
    set queue [list [list $source 0 0 0 ""]]
    set seen($source) 1
    while {[llength $queue]} {
        set next {}
        foreach entry $queue {
            lassign $entry pin depth inner inverted entry_pin
            set vertex [lindex [$pin vertices] end]
            set edges [$vertex out_edge_iterator]
            set sink 0
            set follow {}
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                set to [$edge to_pin]
                if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                    set sink 1
                } elseif {$role eq "wire" || ($role eq "combinational"
                        && [sta::is_clock $to] && $clock in [get_property $to clocks])} {
                    lappend follow [list $role $to [$edge sense]]
                }
            }
            $edges finish
            set name [get_full_name $pin]
            set group [group_of $name]
            if {$pin ne $source && [get_property $pin direction] eq "input"} {
                lappend tree(loads) $pin
                set tree(entry,$name) $entry_pin
                set tree(depth,$name) [list $depth $inner $inverted]
            }
            if {$sink} {
                lappend tree(sinks) $pin
                continue
            }
            if {![llength $follow] && [get_property $pin direction] eq "output"} {
                set tree(unloaded,[get_full_name [get_cells -of_objects $pin]]) 1
            }
            foreach item $follow {
                lassign $item role to sense
                if {[info exists seen($to)]} continue
                set seen($to) 1
                set to_group [group_of [get_full_name $to]]
                if {$role eq "wire"} {
                    # A wire into a lane from outside marks the lane's entry.
                    set to_entry $entry_pin
                    set to_inner $inner
                    if {$to_group ne $group} {
                        set to_entry $to
                        set to_inner 0
                    }
                    lappend next [list $to $depth $to_inner $inverted $to_entry]
                } else {
                    set instance [get_cells -of_objects $pin]
                    lappend tree(cells) $instance
                    lappend next [list $to [expr {$depth + 1}] [expr {$inner + 1}] \
                        [expr {$inverted ^ ($sense eq "negative_unate")}] $entry_pin]
                }
            }
        }
        set queue $next
    }
    set tree(cells) [lsort -unique $tree(cells)]
}

# The arrival of the clock's rising source edge at a pin
proc rise_arrival {clock pin} {
    global tree
    set name [get_full_name $pin]
    set inverted [lindex $tree(depth,$name) 2]
    if {$inverted} {
        return [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time fall]]}]
    }
    return [get_property $pin arrival_max_rise]
}

proc stats {values} {
    if {![llength $values]} {
        return [list 0 0 0 0 0]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set failures {}
proc judge {ok source message} {
    if {!$ok} {
        lappend ::failures "$message ($source limit)"
    }
}

# Port registers
# The registers at the ends of every path from or to a budgeted port, which the top's SDC
# constrains against its registers' mean arrival, with the port family that reaches them.
proc port_registers {} {
    set found {}
    foreach {label family} {snap snap_* dma dma_* axi {s_axi_* irq} scan {scan_in* scan_out*}} {
        set inputs {}
        set outputs {}
        foreach port [get_ports -quiet $family] {
            lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
        }
        foreach {side objects} [list from $inputs to $outputs] {
            if {![llength $objects]} continue
            foreach end [find_timing_paths -$side $objects -path_delay min_max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set pin [get_property $end [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
                if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
                dict set found [get_full_name $cell] $label
            }
        }
    }
    return $found
}

# Report
set clocks {}
foreach name {clk aclk} {
    set clock [get_clocks -quiet $name]
    if {[llength $clock]} {
        lappend clocks $clock
    }
}
if {![llength $clocks]} {
    give_up "no clk in $sdc"
}
puts "clock report of $top at $corner/$mode, arrivals in ns from the clock's port, derates off"
foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    walk_tree $clock
    if {![llength $tree(sinks)]} {
        give_up "$name reaches no register"
    }

    # Sinks by level
    array unset arrival
    foreach group $groups {
        set flops($group) {}
        set macros($group) {}
    }
    foreach pin $tree(sinks) {
        set pin_name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set clocks_here [get_property $pin clocks]
        if {[llength $clocks_here] > 1} {
            give_up "$pin_name takes [llength $clocks_here] clocks, so its $name arrival is not its own"
        }
        set arrival($pin_name) [rise_arrival $clock $pin]
        set group [group_of $pin_name]
        if {[string match RM_* [get_property $cell ref_name]]} {
            lappend macros($group) $arrival($pin_name)
        } else {
            lappend flops($group) $arrival($pin_name)
        }
    }

    # Insertion delay and skew
    puts ""
    puts "== $name ($mode, $corner), period $period ns"
    puts [format "%-12s %7s %8s %8s %8s %8s" registers count min max mean skew]
    set lanes_all {}
    set all {}
    foreach group $groups {
        lassign [stats $flops($group)] count low high mean skew
        set level($group) [list $count $low $high $mean $skew]
        if {$count} {
            puts [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" $group $count $low $high $mean $skew]
        }
        if {$group ne "top"} {
            lappend lanes_all {*}$flops($group)
        }
        lappend all {*}$flops($group)
    }
    foreach {label values} [list lanes $lanes_all all $all] {
        lassign [stats $values] count low high mean skew
        if {$count} {
            puts [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" $label $count $low $high $mean $skew]
        }
    }
    foreach group $groups {
        lassign [stats $macros($group)] count low high mean skew
        if {$count} {
            puts [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f" "$group macros" $count $low $high $mean $skew]
        }
    }
    if {$corner ne "typical"} {
        set limit [expr {$limit_level_skew_period_pct / 100.0 * $period}]
        foreach group [lrange $groups 0 1] {
            lassign $level($group) count low high mean skew
            if {$count} {
                judge [expr {$skew <= $limit}] proposed [format "%s %s skew %.3f ns, over %.3f ns" $name $group $skew $limit]
            }
        }
    }

    # Lanes' clock pins
    # The top's latency is read at the first cells inside each lane, so it takes the lane's short
    # wire from its port too, and the lane's own insertion delay counts from there.
    set top_mean [lindex $level(top) 3]
    if {[llength $instances] && [lindex $level([lindex $instances 0]) 0]} {
        puts ""
        puts [format "%-8s %11s %10s %10s %10s %10s %10s" lane "at pin" "own min" "own max" "own mean" "lane mean" "from top"]
        foreach instance $instances {
            set entries {}
            set own {}
            foreach pin $tree(sinks) {
                set pin_name [get_full_name $pin]
                if {[group_of $pin_name] ne $instance || ![info exists tree(entry,$pin_name)]} continue
                set entry $tree(entry,$pin_name)
                if {$entry eq ""} continue
                set at_entry [rise_arrival $clock $entry]
                lappend entries $at_entry
                lappend own [expr {$arrival($pin_name) - $at_entry}]
            }
            lassign [stats $entries] count entry_low entry_high
            lassign [stats $own] count own_low own_high own_mean
            set lane_mean [lindex $level($instance) 3]
            set offset [expr {$lane_mean - $top_mean}]
            puts [format "%-8s %5.3f-%5.3f %10.3f %10.3f %10.3f %10.3f %+10.3f" $instance $entry_low $entry_high \
                $own_low $own_high $own_mean $lane_mean $offset]
            judge [expr {abs($offset) <= $limit_lane_offset_ns}] proposed \
                [format "%s %s register mean %+.3f ns from the top's, over %.3f ns" $name $instance $offset $limit_lane_offset_ns]
        }
    }

    # Tree cells
    puts ""
    # A tree cell whose output drives nothing is a dummy load that balances its net.
    puts [format "%-12s %8s %8s %8s %8s %8s %8s %8s %8s" cells buffer inverter gate mux other "dummy" levels "in level"]
    foreach group $groups {
        foreach kind {buffer inverter gate mux other load} {
            set kinds($kind) 0
        }
        foreach cell $tree(cells) {
            if {[group_of [get_full_name $cell]] eq $group} {
                incr kinds([cell_kind $cell])
            }
        }
        set depths {}
        set inner_depths {}
        foreach pin $tree(sinks) {
            set pin_name [get_full_name $pin]
            if {[group_of $pin_name] ne $group} continue
            lassign $tree(depth,$pin_name) depth inner
            lappend depths $depth
            lappend inner_depths $inner
        }
        if {![llength $depths]} continue
        puts [format "%-12s %8d %8d %8d %8d %8d %8d %8s %8s" $group $kinds(buffer) $kinds(inverter) $kinds(gate) \
            $kinds(mux) $kinds(other) $kinds(load) \
            "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" \
            "[tcl::mathfunc::min {*}$inner_depths]-[tcl::mathfunc::max {*}$inner_depths]"]
    }

    # Clock-pin slew
    # Every load of the tree is held to the limit, the inputs of its buffers and gates as well as
    # the register and macro clock pins.
    set sink_names {}
    foreach pin $tree(sinks) {
        dict set sink_names [get_full_name $pin] 1
    }
    set slews {}
    foreach pin $tree(loads) {
        set pin_name [get_full_name $pin]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set role [expr {[dict exists $sink_names $pin_name] ? "sink" : "tree"}]
        lappend slews [list $slew $pin_name [get_property [get_cells -of_objects $pin] ref_name] $role]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    puts ""
    foreach role {sink tree} label {"register and macro clock pins" "buffer and gate inputs"} {
        set listed [lsearch -all -inline -index 3 $slews $role]
        if {![llength $listed]} continue
        set over 0
        set by_level {}
        foreach item $listed {
            if {[lindex $item 0] > $limit_slew_typical_ns} {
                incr over
                dict incr by_level [group_of [lindex $item 1]]
            }
        }
        puts [format "clock-pin slew, %s: %d pins, worst %.3f ns, %d over %.3f ns %s" $label [llength $listed] \
            [lindex $listed 0 0] $over $limit_slew_typical_ns [expr {$over ? "($by_level)" : ""}]]
        foreach item [lrange $listed 0 9] {
            puts [format "  %.3f  %s (%s)" {*}[lrange $item 0 2]]
        }
        set first {}
        foreach item $listed {
            set group [group_of [lindex $item 1]]
            if {![dict exists $first $group]} {
                dict set first $group $item
            }
        }
        foreach group $groups {
            if {[dict exists $first $group]} {
                puts [format "  worst in %-8s %.3f  %s (%s)" $group {*}[lrange [dict get $first $group] 0 2]]
            }
        }
        if {$corner eq "typical"} {
            judge [expr {$over == 0}] stated [format "%s clock-pin slew %.3f ns at %s, %d %s over %.3f ns" \
                $name [lindex $listed 0 0] [lindex $listed 0 1] $over $label $limit_slew_typical_ns]
        }
    }
    set clock_arrivals($name) [array get arrival]
    set clock_period($name) $period
    set clock_mean($name) $top_mean
}

# Port registers
set register_arrival {}
foreach name [array names clock_arrivals] {
    foreach {pin_name value} $clock_arrivals($name) {
        dict set register_arrival [file dirname $pin_name] [list $name $value]
    }
}
set families {}
dict for {cell family} [port_registers] {
    if {![dict exists $register_arrival $cell]} continue
    lassign [dict get $register_arrival $cell] name value
    dict lappend families [list $family [group_of $cell] $name] [list [expr {$value - $clock_mean($name)}] $cell]
}
puts ""
puts "port registers from the mean of the top's own registers"
puts [format "%-8s %-8s %-5s %7s %8s %8s  %s" ports level clock count min max worst]
foreach key [lsort [dict keys $families]] {
    lassign $key family group name
    set items [lsort -real -index 0 [dict get $families $key]]
    set low [lindex $items 0 0]
    set high [lindex $items end 0]
    set worst [expr {abs($low) > abs($high) ? [lindex $items 0] : [lindex $items end]}]
    puts [format "%-8s %-8s %-5s %7d %+8.3f %+8.3f  %s" $family $group $name [llength $items] $low $high [lindex $worst 1]]
    set limit [expr {max($limit_port_ns, $limit_port_period_pct / 100.0 * $clock_period($name))}]
    set over [llength [lmap item $items {expr {abs([lindex $item 0]) > $limit ? 1 : [continue]}}]]
    judge [expr {$over == 0}] stated [format "%d port registers of %s in %s up to %+.3f ns from the %s mean (%s), over %.3f ns" \
        $over $family $group [lindex $worst 0] $name [lindex $worst 1] $limit]
}

# Crossings
if {[llength [get_clocks -quiet aclk]] && [llength [get_clocks -quiet clk]]} {
    foreach {from to} {aclk clk clk aclk} {
        set pairs {}
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
            set finish [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
            if {![dict exists $register_arrival $start] || ![dict exists $register_arrival $finish]} continue
            set launch [lindex [dict get $register_arrival $start] 1]
            set capture [lindex [dict get $register_arrival $finish] 1]
            lappend pairs [list [expr {$capture - $launch}] $launch $start $capture $finish]
        }
        set pairs [lsort -real -index 0 $pairs]
        puts ""
        puts "$from to $to crossings: [llength $pairs] capture registers"
        if {![llength $pairs]} continue
        lassign [stats [lmap pair $pairs {lindex $pair 0}]] count low high mean
        puts [format "  capture less launch from %+.3f to %+.3f ns, mean %+.3f ns" $low $high $mean]
        foreach pair $pairs {
            puts [format "  %+.3f  launch %.3f %s, capture %.3f %s" {*}$pair]
        }
        judge [expr {max(abs($low), abs($high)) <= $limit_crossing_ns}] proposed \
            [format "%s to %s crossing skew %+.3f to %+.3f ns, over %.3f ns" $from $to $low $high $limit_crossing_ns]
    }
}

# Verdict
puts ""
foreach failure $failures {
    puts "CLOCK FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CLOCK PASS: $top at $corner/$mode"
exit 0
