# The lane's constraints with the clock ports left out of set_driving_cell and set_input_transition
#
# The lane's SDC gives every input, clk too, the top's transition. At the top the clk pin is
# driven by the top's tree, and write_timing_model adds the clock port's drive to every arc, so the
# views and the lane-side measurements read the SDC with the clock ports undriven.
proc read_constraints_clock_undriven {sdc} {
  foreach command {set_driving_cell set_input_transition} {
    rename ::$command ::${command}_all_ports
    proc ::$command {args} [string map [list COMMAND $command] {
      set clock_ports {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clock_ports [get_full_name $source]
        }
      }
      set data_ports {}
      foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend data_ports $port
        }
      }
      if {[llength $data_ports]} {
        COMMAND_all_ports {*}[lrange $args 0 end-1] $data_ports
      }
    }]
  }
  read_constraints $sdc
  foreach command {set_driving_cell set_input_transition} {
    rename ::$command {}
    rename ::${command}_all_ports ::$command
  }
}
