# Lane pins as the top drives and loads them, for sta: one corner and mode a run

source flow/common/session.tcl
set session_label "LANE PINS"

# Corner and mode
set session [session_corner LANE_PINS_CORNER LANE_PINS_MODE {slow fast}]
dict with session {}

# Inputs
# The Liberty files are the ones that the top's sign-off reads: the flow platform's standard cells,
# the kit's two-port memory and the lane's committed views.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty [list \
  $platform/sg13g2_stdcell_$stdcell_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
  [setting LANE_PINS_VIEW views/arf_lane/arf_lane_$corner.lib]]
set netlist [setting LANE_PINS_NETLIST build/arf_top/6_final.v]
set spef [setting LANE_PINS_SPEF build/arf_top/6_final_$corner.spef]
set sdc flow/top/arf_top.$mode.sdc
set out_dir [setting LANE_PINS_DIR build/lane_pins]
foreach file [list {*}$liberty $netlist $spef $sdc] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
file mkdir $out_dir
set out_file $out_dir/lane_pins_${corner}_$mode.csv
puts "lane pins of arf_top at $corner/$mode: $netlist, $spef, $sdc"

# Design
foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
if {![link_design arf_top]} {
  give_up "arf_top does not link"
}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    give_up "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
read_spef $spef

# Constraints
# The port budgets count from the registers' mean clock arrival only once the tree flag is set. A
# constraint that the timer cannot apply only draws a warning and is lost, so any warning stops the
# run. The capture runs its body in a scope of its own and catches errors there.
set ::clock_tree_built 1
set ::lane_pins_sdc $sdc
set ::lane_pins_sdc_error ""
with_output_to_variable sdc_output {
  if {[catch {read_sdc $::lane_pins_sdc} message]} {
    set ::lane_pins_sdc_error $message
  }
}
puts -nonewline $sdc_output
if {$::lane_pins_sdc_error ne ""} {
  give_up "$sdc: $::lane_pins_sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_output]
if {[llength $sdc_warnings]} {
  give_up "$sdc does not read cleanly: [join $sdc_warnings {; }]"
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

set lanes [get_cells -filter "ref_name == arf_lane" *]
if {[llength $lanes] != 4} {
  give_up "expected four arf_lane instances, found [llength $lanes]"
}

# Interfaces
proc interface {port} {
  switch -glob -- $port {
    in_* { return in }
    out_* { return out }
    cfg_* { return cfg }
    evt_* { return evt }
    scan_in* - scan_out* { return scan }
    default { return $port }
  }
}

# Arrivals
# The latest (max) or earliest (min) arrival over both transitions, in ns, with its clock and edge.
# Paths that a search has filtered are left out, since they repeat an arrival under another tag.
# On a clock pin only the clock's rising edge counts, which is the one that the lane's registers take.
proc arrival {pin side {clock_path 0}} {
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[string match "*Filter*" $tag]} continue
      if {[string match "*(clock *" $tag] != $clock_path} continue
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock mark]} continue
      if {$clock_path && $mark ne "^"} continue
      set time [expr {[$path arrival] * 1e9}]
      if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
        set found [list $time $clock [expr {$mark eq "^" ? "rise" : "fall"}] $edge]
      }
    }
    $paths finish
  }
  return $found
}

# The lane's clock pin, midway between its early and late arrival, as the budget helper counts a
# register's latency.
proc clock_pin_arrival {pin} {
  set early [lindex [arrival $pin min 1] 0]
  set late [lindex [arrival $pin max 1] 0]
  if {$early eq "" || $late eq ""} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Wire and pin capacitance on a net, in fF, less the driver's own pin: the load that the driver sees
proc driven_load {net scene} {
  set load [expr {([$net wire_capacitance $scene max] + [$net pin_capacitance $scene max]) * 1e12}]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set load [expr {$load - [get_property [$driver liberty_port] capacitance]}]
  }
  return [expr {$load * 1e3}]
}

proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    give_up "[get_full_name $pin] is on no net"
  }
  return $net
}

# The other end of a path through a lane pin: the register or port where it starts or ends.
proc far_end {path_end which} {
  return [get_full_name [get_property $path_end [expr {$which eq "start" ? "startpoint" : "endpoint"}]]]
}

proc worst_end {args} {
  set worst ""
  foreach path_end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Pins
# Arrivals are read before any path search, whose filters add tags at the pins.
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set rows {}
foreach lane $lanes {
  set instance [get_full_name $lane]
  set clock_pin [get_pins $instance/clk]
  set clock_arrival [clock_pin_arrival $clock_pin]
  foreach pin [get_pins -of_objects $lane] {
    set port [get_property $pin lib_pin_name]
    if {$port in {VDD VSS}} continue
    set direction [get_property $pin direction]
    set net [net_of $pin]
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire <= 0.0} {
      give_up "[get_full_name $net] on [get_full_name $pin] has no extracted wire"
    }
    set row [dict create instance $instance port $port direction $direction interface [interface $port] \
      net [get_full_name $net] clock_pin_ns $clock_arrival \
      slew_ns [get_property $pin slew_max] wire_ff $wire \
      load_ff [driven_load $net $scene]]
    if {$direction eq "input"} {
      dict set row arrival [arrival $pin $side]
    } else {
      foreach edge {rise fall} {
        dict set row arrival_$edge [arrival $pin $side]
      }
    }
    lappend rows $row
  }
}

# Top side of each pin
# Every figure counts from the lane's clock edge at its clk pin, as a delay outside the lane. Inputs:
# the data arrival at the pin. Outputs: at slow, the time before the next edge by which the top
# needs the data at the pin, which is its required time there counted back from that edge; at fast,
# the time before the same edge at which the top's hold lets the data change. Both keep the top's
# uncertainty and its path's reconvergence credit.
set measured {}
foreach row $rows {
  set pin [get_pins [dict get $row instance]/[dict get $row port]]
  set port [dict get $row port]
  set clock_arrival [dict get $row clock_pin_ns]
  dict set row status timed
  if {$port eq "clk"} {
    dict set row status clock
    dict set row top_ns ""
    dict set row clock ""
    dict set row far ""
    dict set row slack_ns ""
  } elseif {[dict get $row direction] eq "input"} {
    set arrival [dict get $row arrival]
    if {$arrival eq ""} {
      # Only a constant, or the reset at fast, whose hold the top cuts at its port, has no arrival.
      # A constant has no path either, and the test controls come from the top's ports of the same
      # name.
      dict set row far ""
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set row status "constant [sta::pin_sim_logic_value $pin]"
        if {[llength [get_ports -quiet $port]]} {
          dict set row far $port
        }
      } elseif {$port eq "rst_n" && $side eq "min"} {
        dict set row status "not timed at min"
      } else {
        give_up "no arrival at [get_full_name $pin]"
      }
      dict set row top_ns ""
      dict set row clock ""
      dict set row slack_ns ""
    } else {
      lassign $arrival time clock clock_edge
      set path_end [worst_end -to $pin -path_delay $side]
      if {$path_end eq ""} {
        # Setup into the lanes' scan_in pins is false in mode func, so the start comes from hold.
        set path_end [worst_end -to $pin -path_delay [expr {$side eq "max" ? "min" : "max"}]]
        dict set row status "not timed at $side"
      }
      if {$path_end eq ""} {
        give_up "no path ends at [get_full_name $pin]"
      }
      if {$port eq "rst_n"} {
        # The reset is asynchronous, and the top bounds it from its port, ignoring clock latency.
        dict set row top_ns $time
        dict set row status "from port"
      } else {
        dict set row top_ns [expr {$time - $clock_arrival}]
      }
      dict set row clock "$clock $clock_edge"
      dict set row far [far_end $path_end start]
      dict set row slack_ns [expr {[dict get $row status] eq "timed" ? [$path_end slack] * 1e9 : ""}]
    }
  } else {
    set worst ""
    foreach edge {rise fall} {
      set arrival [dict get $row arrival_$edge]
      if {$arrival eq ""} continue
      set path_end [worst_end -${edge}_through $pin -path_delay $side]
      if {$path_end eq ""} continue
      set arrival_ns [lindex $arrival 0]
      set slack [expr {[$path_end slack] * 1e9}]
      if {$side eq "max"} {
        set top [expr {$period - ($arrival_ns + $slack - $clock_arrival)}]
        set worse [expr {$worst eq "" || $top > [lindex $worst 0]}]
      } else {
        set top [expr {$clock_arrival - ($arrival_ns - $slack)}]
        set worse [expr {$worst eq "" || $top < [lindex $worst 0]}]
      }
      if {$worse} {
        set worst [list $top [get_full_name [$path_end target_clk]] [far_end $path_end end] $slack]
      }
    }
    if {$worst eq ""} {
      give_up "no timed path through [get_full_name $pin]"
    }
    lassign $worst top clock far slack
    dict set row top_ns $top
    dict set row clock "$clock rise"
    dict set row far $far
    dict set row slack_ns $slack
  }
  lappend measured $row
}

# Table
set columns {instance port direction interface status clock_pin_ns top_ns clock far slack_ns slew_ns load_ff wire_ff net}
set file [open $out_file w]
puts $file "# Generated by flow/top/lane_pin_report.tcl (sta, LANE_PINS_CORNER=$corner LANE_PINS_MODE=$mode) from $netlist, $spef, $sdc and [lindex $liberty end]"
puts $file [join [list corner mode {*}$columns] ,]
foreach row $measured {
  set values [list $corner $mode]
  foreach column $columns {
    set value [dict get $row $column]
    if {[string is double -strict $value]} {
      set value [format %.4f $value]
    }
    lappend values $value
  }
  puts $file [join $values ,]
}
close $file
puts "lane pins: [llength $measured] pins of [llength $lanes] instances written to $out_file"

# Nearest and farthest instance
# For each interface and direction, the instance whose pins have the smallest and the largest
# worst top-side figure: the largest at slow and the smallest at fast.
set worst_by_group {}
foreach row $measured {
  if {[dict get $row top_ns] eq ""} continue
  set key [list [dict get $row interface] [dict get $row direction]]
  set instance [dict get $row instance]
  set top [dict get $row top_ns]
  if {![dict exists $worst_by_group $key $instance]} {
    dict set worst_by_group $key $instance $top
  } elseif {$side eq "max" ? $top > [dict get $worst_by_group $key $instance] : $top < [dict get $worst_by_group $key $instance]} {
    dict set worst_by_group $key $instance $top
  }
}
set label [expr {$side eq "max" ? "latest" : "earliest"}]
dict for {key instances} $worst_by_group {
  set ranked [lsort -real -stride 2 -index 1 $instances]
  puts [format "%s/%s %-4s %-6s %s %s %.3f ns (nearest), %s %.3f ns (farthest)" $corner $mode \
    {*}$key $label [lindex $ranked 0] [lindex $ranked 1] [lindex $ranked end-1] [lindex $ranked end]]
}
exit 0
