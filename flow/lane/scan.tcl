# arf_lane scan flop replacement

source flow/common/stage.tcl
open_stage 2_floorplan.odb

# The kit's scan flops keep the reset pin, so every flop of the lane has a direct replacement.
# This must run before the power grid, where scan_replace crashes on this kit.
scan_replace

set plain [plain_flops]
puts "flops left without scan: [llength $plain]"
foreach line [lrange $plain 0 19] {
  puts "  $line"
}
if {[llength $plain]} {
  error "scan replacement left [llength $plain] plain flops"
}

report_design_area
save_stage 2_scan
