# arf_lane parasitics of the routed lane, for the timing ECO

source flow/common/stage.tcl
open_stage 5_4_route.odb
extract_corners 5_4_route
