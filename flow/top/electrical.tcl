# arf_top: electrical misses on routed wires, for the ECO stages (flow/top/eco_abstract.tcl,
# flow/top/eco_hold.tcl)

# The net's driving pin, NULL where a port drives it
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Electrical misses on routed wires
# The violators are read from the timer's report; a line that does not parse stops the stage.
proc electrical_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      error "electrical: line not understood: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# A buffer beside a driver takes the net's loads more than 30 um from it; one beside a memory's
# input pin takes that pin and the loads within 30 um of it.
proc buffer_loads {net at loads name} {
  lassign $at x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -load_pins [lmap iterm $loads { sta_pin $iterm }] -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_net
}
proc repair_electrical {} {
  set done [dict create]
  set count 0
  foreach pin_name [electrical_violators] {
    set pin [get_pins $pin_name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set driver [driver_iterm $net]
    set macro_input [expr {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]}]
    if {$macro_input} {
      set at [iterm_xy $iterm]
    } else {
      set at [iterm_xy $driver]
    }
    lassign $at ax ay
    set near {}
    set far {}
    foreach load [$net getITerms] {
      if {$load eq $driver} continue
      lassign [iterm_xy $load] lx ly
      if {abs($lx - $ax) + abs($ly - $ay) <= [dbu 30]} {
        lappend near $load
      } else {
        lappend far $load
      }
    }
    set loads [expr {$macro_input ? $near : $far}]
    if {[llength $loads] == 0} {
      puts "electrical: $pin_name on [$net getName]: no load to buffer"
      continue
    }
    incr count
    puts [format "electrical: %s on %s, a buffer beside the %s for %d of %d loads" $pin_name [$net getName] \
      [expr {$macro_input ? "memory's pin" : "driver"}] [llength $loads] [expr {[llength [$net getITerms]] - 1}]]
    buffer_loads $net $at $loads eco_drive_$count
  }
  puts "electrical: $count buffers"
}
