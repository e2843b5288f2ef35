# arf_top scan flop replacement

source flow/common/stage.tcl
open_stage 2_floorplan.odb

# scan_replace crashes on this kit once the power grid is built, so it runs ahead of it.
scan_replace

# The lanes' timing models count as registers, so hard macros are left out of the check.
set plain [lmap line [plain_flops] {
  set inst [[ord::get_db_block] findInst [lindex $line 0]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set line
}]
puts "flops left without scan: [llength $plain]"
foreach line [lrange $plain 0 19] {
  puts "  $line"
}
if {[llength $plain]} {
  error "scan replacement left [llength $plain] plain flops"
}

report_design_area
save_stage 2_scan
