include = "signoff/arf_lane.limits.toml"
design = "designs/arf_lane.json"

[files]
synth = "build/arf_lane/1_synth.v"
odb = "build/arf_lane/6_final.odb"
gds = "build/arf_lane/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# How the SDC drives the lane's inputs: "cell" from the top's sg13g2_buf_2, as the sdc check wants;
# a run with -D input_drive=transition times them with the budget table's transition at each pin.
[vars]
input_drive = "cell"

[[mode]]
name = "func"
sdc = ["flow/lane/arf_lane.func.sdc"]
vars = { LANE_INPUT_DRIVE = "$input_drive" }

[[mode]]
name = "shift"
sdc = ["flow/lane/arf_lane.shift.sdc"]
vars = { LANE_INPUT_DRIVE = "$input_drive" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after placement"

# lane port budgets, half the period on each side of every lane port, from the top floorplan
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# rst_n asserts at any time and releases through the lane's two-stage reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n", "u_reset_sync.stage2_n"]
modes = ["func"]
reason = "the asynchronous reset reaches only the two-stage reset synchronizer, whose output resets the lane (interface document, Resets)"

# In shift mode test_mode is high and rst_n bypasses the synchronizer to every reset pin, as scan needs.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift holds rst_n inactive; with test_mode high the tester drives every reset pin directly through the synchronizer's bypass"

# Yosys's FSM pass recodes the multiplier's 3-bit init_group control register into four one-hot
# flops (renamed acc_init_onehot by the lane's finish stage, flow/lane/finish.tcl), so the RTL's
# register has no partner by name or by state; what it feeds is compared over random runs.
[[retimed]]
registers = ["u_solver.acc_init_group"]
reason = "Yosys's FSM pass recodes the 3-bit init_group register one-hot into four flops, u_solver.u_cmac.acc_init_onehot[1..4] in the final netlist"

# The lane's views that the top reads are committed (views/arf_lane); make views-lane writes them
# afresh from the final layout, one corner per session.
[[rebuilt]]
committed = "views/arf_lane/arf_lane.lef"
built = "build/arf_lane_views/arf_lane.lef"

[[rebuilt]]
committed = "views/arf_lane/arf_lane_slow.lib"
built = "build/arf_lane_views/arf_lane_slow.lib"

[[rebuilt]]
committed = "views/arf_lane/arf_lane_fast.lib"
built = "build/arf_lane_views/arf_lane_fast.lib"

[[rebuilt]]
committed = "views/arf_lane/arf_lane_typ.lib"
built = "build/arf_lane_views/arf_lane_typ.lib"

# Hand-off views: each mode's constraints as the timer writes them, by corner, and the pin order
# (make handoff-views writes them afresh from the final layout)
[[rebuilt]]
committed = "views/arf_lane/arf_lane.func.slow.sdc"
built = "build/handoff_views/arf_lane.func.slow.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane.func.fast.sdc"
built = "build/handoff_views/arf_lane.func.fast.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane.func.typ.sdc"
built = "build/handoff_views/arf_lane.func.typ.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane.shift.slow.sdc"
built = "build/handoff_views/arf_lane.shift.slow.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane.shift.fast.sdc"
built = "build/handoff_views/arf_lane.shift.fast.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane.shift.typ.sdc"
built = "build/handoff_views/arf_lane.shift.typ.sdc"

[[rebuilt]]
committed = "views/arf_lane/arf_lane_pins.csv"
built = "build/handoff_views/arf_lane_pins.csv"
