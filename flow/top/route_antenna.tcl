# arf_top antenna repair on the detailed routes

source flow/common/stage.tcl
source flow/top/routing.tcl
open_stage 5_4_route_routed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Antenna repair
# The global route stage leaves all antenna repair to these rounds (112 nets after the first route,
# run top_route_1); antenna_rounds is in flow/top/routing.tcl.
antenna_rounds 5_4
save_stage 5_4_route
