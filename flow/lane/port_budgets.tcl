# The lane's port budgets, read from the budget table flow/lane/port_budgets.csv
#
# The table (Clydesdale-ARF integration notes, Lane port budgets) is the one source of the lane's
# clock period and uncertainty, input transitions, output loads, port delays and reset bound in
# both modes. The lane's SDCs read it through these procedures; the lane's Liberty views take its
# transition and load limits from the same file (flow/lane_views/pin_limits.py).

# The rows of one mode, each a dict from the table's column names to its fields
proc budget_rows {file mode} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set header {}
  set rows {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "port budgets: $file line $number has [llength $fields] fields, the header [llength $header]"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    if {[dict get $row mode] eq $mode} {
      lappend rows $row
    }
  }
  if {![llength $rows]} {
    error "port budgets: no rows of mode $mode in $file"
  }
  return $rows
}

# One field of the row whose ports column is ports; a missing row or an empty field is an error
proc budget_field {rows ports column} {
  foreach row $rows {
    if {[dict get $row ports] eq $ports} {
      set value [dict get $row $column]
      if {$value eq ""} {
        error "port budgets: no $column for $ports"
      }
      return $value
    }
  }
  error "port budgets: no row for $ports"
}

# Output loads, on every output row
proc apply_port_loads {rows} {
  foreach row $rows {
    if {[dict get $row direction] ne "output"} continue
    set ports [get_ports [dict get $row ports]]
    set_load -max [expr {[dict get $row load_max_ff] / 1000.0}] $ports
    set_load -min [expr {[dict get $row load_min_ff] / 1000.0}] $ports
  }
}

# Input transitions at the pins, on every input row
# A clock's one edge both launches and captures, so the clock takes one transition, the table's
# largest, for early and late paths alike: a range read as skew between launch and capture and cost
# internal paths 0.03 ns of setup (run lane_trans_try).
proc apply_port_transitions {rows} {
  foreach row $rows {
    if {[dict get $row direction] ne "input"} continue
    set ports [get_ports [dict get $row ports]]
    if {[dict get $row constraint] eq "clock"} {
      set_input_transition [dict get $row transition_max_ns] $ports
    } else {
      set_input_transition -max [dict get $row transition_max_ns] $ports
      set_input_transition -min [dict get $row transition_min_ns] $ports
    }
  }
}

# Input and output delays against outside (the clock and reference pin that at_mean_arrival gives).
# An input row without a -max figure keeps half the period: the top makes setup into those pins
# false in that mode, so none of it is spent outside.
proc apply_port_delays {rows outside} {
  set half [expr {0.5 * [get_property [get_clocks clk] period]}]
  foreach row $rows {
    set ports [get_ports [dict get $row ports]]
    set late [dict get $row delay_max_ns]
    if {$late eq ""} {
      set late $half
    }
    switch [dict get $row constraint] {
      input_delay {
        set_input_delay {*}$outside -max $late $ports
        set_input_delay {*}$outside -min [dict get $row delay_min_ns] $ports
      }
      output_delay {
        set_output_delay {*}$outside -max $late $ports
        set_output_delay {*}$outside -min [dict get $row delay_min_ns] $ports
      }
    }
  }
}
