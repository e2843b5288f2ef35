# The lane's constraints with the clock ports left out of set_driving_cell
#
# The lane's SDC drives every input, clk too, from the top's port driver. At the top the clk pin is
# driven by the top's tree, and write_timing_model adds the clock port's driving cell to every arc,
# so the views and the lane-side measurements read the SDC with the clock ports undriven.
proc read_constraints_clock_undriven {sdc} {
  rename ::set_driving_cell ::set_driving_cell_all_ports
  proc ::set_driving_cell {args} {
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
      set_driving_cell_all_ports {*}[lrange $args 0 end-1] $data_ports
    }
  }
  read_constraints $sdc
  rename ::set_driving_cell {}
  rename ::set_driving_cell_all_ports ::set_driving_cell
}
