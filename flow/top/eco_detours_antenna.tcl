# arf_top antenna rounds after the detoured nets are routed again, in a session of their own

source flow/common/stage.tcl
source flow/top/routing.tcl
open_stage 5_6_detours_routed.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
antenna_rounds 5_6_detours
save_stage 5_6_detours
