include = "signoff/arf_top.limits.toml"
design = "design.json"
patience = 4
# aclk is clk divided by two outside, timed together
related_clocks = [["clk", "aclk"]]

# The lane's committed views; a run with -D lane_views=FOLDER judges the top against other views.
[vars]
lane_views = "views/arf_lane"

[files]
synth = "build/arf_top/1_synth.v"
odb = "build/arf_top/6_final.odb"
gds = "build/arf_top/6_final.gds"

# The kit's extra rules (latch-up and the like) are left out, as a release of over 10,000 cells
# leaves them out: on the top's GDS they ran for over 90 minutes (runs top_drc_1 and top_drc_2,
# which list what they found), against about 20 for the main rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "arf_lane"
lef = "$lane_views/arf_lane.lef"
gds = "build/arf_lane/6_final.gds"
lib = { slow = "$lane_views/arf_lane_slow.lib", fast = "$lane_views/arf_lane_fast.lib", typical = "$lane_views/arf_lane_typ.lib" }

[[mode]]
name = "func"
sdc = ["flow/top/arf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/arf_top.shift.sdc"]

# The register slave decodes 32-bit words and takes every byte strobe as all ones, and the
# protection bits carry nothing for it (interface document, Register map).
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the AXI4-Lite slave decodes 32-bit words, so address bits 1:0 are unused; byte strobes other than all ones are taken as all ones; the protection bits select nothing in this block (interface document, Register map)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops with scan flops and stitches the chains after placement"

# Ports that the specification gives no budget: scan, test controls, clocks
# and resets in func, and every port in shift. The top's SDC gives each half
# of its clock's period, as the lane's budgets do.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

# rst_n asserts at any time and releases through the top's clk-domain reset synchronizer. Each
# lane takes rst_n on its own synchronizer, inside the lane (interface document, Resets).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.stage1_n", "u_reset_clk.stage2_n"]
modes = ["func"]
reason = "the asynchronous clk-domain reset reaches only the two-stage reset synchronizers, the top's and each lane's, whose outputs reset the logic (interface document, Resets)"

# Inside each lane rst_n reaches only the lane's own two-stage reset synchronizer, which the lane's
# sign-off run judges under its own reset entry; at this level the lane is a macro and its rst_n
# pin is no flip-flop.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane's rst_n port leads only to the lane's own two-stage reset synchronizer, judged as a reset crossing by the lane's own sign-off run (interface document, Resets)"

# aresetn asserts at any time and releases through the aclk-domain reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_aclk.stage1_n", "u_reset_aclk.stage2_n"]
modes = ["func"]
reason = "the asynchronous aclk-domain reset reaches only its two-stage reset synchronizer, whose output resets the AXI side (interface document, Resets)"

# In shift mode test_mode is high and both resets bypass their synchronizers to every reset pin,
# as scan needs.
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "scan shift holds both resets inactive; with test_mode high the tester drives every reset pin directly through the synchronizers' bypass"

# Hand-off views: each mode's constraints as the timer writes them, by corner
# (make handoff-views writes them afresh from the final layout)
[[rebuilt]]
committed = "views/arf_top/arf_top.func.slow.sdc"
built = "build/handoff_views/arf_top.func.slow.sdc"

[[rebuilt]]
committed = "views/arf_top/arf_top.func.fast.sdc"
built = "build/handoff_views/arf_top.func.fast.sdc"

[[rebuilt]]
committed = "views/arf_top/arf_top.func.typ.sdc"
built = "build/handoff_views/arf_top.func.typ.sdc"

[[rebuilt]]
committed = "views/arf_top/arf_top.shift.slow.sdc"
built = "build/handoff_views/arf_top.shift.slow.sdc"

[[rebuilt]]
committed = "views/arf_top/arf_top.shift.fast.sdc"
built = "build/handoff_views/arf_top.shift.fast.sdc"

[[rebuilt]]
committed = "views/arf_top/arf_top.shift.typ.sdc"
built = "build/handoff_views/arf_top.shift.typ.sdc"
