# Abstract LEF and one corner's Liberty of the lane, for the top

source flow/common/stage.tcl

set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LANE_DB)

# Constraints without a clock driver
# write_timing_model adds the clock port's driving cell to every arc, and the
# top drives the pin from its own tree, so the lane's constraints are read
# with the clock ports left out of set_driving_cell.
rename set_driving_cell set_driving_cell_all_ports
proc set_driving_cell {args} {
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
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_all_ports set_driving_cell

# Exceptions on the lane's ports are dropped so that every port keeps its
# arcs in the model (a false hold path on rst_n left it without a removal
# arc). The top applies its own exceptions to these pins.
unset_path_exceptions -from [all_inputs]

# Parasitics and clocks
# A routed lane brings its extracted parasitics, one file for each corner.
# A placed lane has no clock tree yet and is modelled with ideal clocks. Once
# the clock port drives fewer pins than there are registers, the tree is in.
set spef [expr {$corner eq "typ" ? "6_final.spef" : "6_final_$corner.spef"}]
set spef [file join [file dirname $::env(LANE_DB)] $spef]
if {[file tail $::env(LANE_DB)] eq "6_final.odb"} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $clock_loads] < [llength [all_registers]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -library_name arf_lane_$corner -cell_name arf_lane \
  $::env(RESULTS_DIR)/arf_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/arf_lane.lef
}
