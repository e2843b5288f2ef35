# Supply connections of the top's cells and macros

proc top_supply_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
}

# A database that came back from DEF (flow/top/eco_lef.tcl) has no connection rules, and then
# global_connect ties nothing: the ECO's fill and repair cells were left with 419,966 supply pins
# on no net (run top_signoff_2, first try). The rules are added again where they are missing.
proc ensure_supply_connections {} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
    top_supply_connections
    puts "supply: connection rules added again"
  }
}
