# arf_top antenna rounds after the timing ECO
#
# In a session of their own, as after the route stage (flow/top/route_antenna.tcl).

source flow/common/stage.tcl
source flow/top/routing.tcl
open_stage 5_5_eco_routed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
antenna_rounds 5_5_eco
save_stage 5_5_eco
