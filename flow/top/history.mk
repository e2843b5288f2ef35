# arf_top: the named ECO edits of the signed-off layouts (RTL 85cdc25, runs top_final_8 and
# top_clock_1)
#
# No make file includes this one. These edits name cells and registers of that layout's history;
# the build runs generic rounds in their place (flow/top/top.mk: electrical misses and later
# capture clocks found on each extraction). They run with flow/top/top.mk and the scripts as of
# commit 03d4127, where these values are set in the rules of stages 5_11, 5_12, 5_16 and 5_18;
# flow/top/eco_skew.tcl, which stage 5_12 ran then, stays in the tree for that commit's use.

# 5_11_hold: place14358 (sg13g2_buf_1) drove 300.3 fF against its 300 fF in sign-off's extraction
# (top_signoff_6), and went one size up (flow/top/eco_hold.tcl, UPSIZE_CELLS).
HISTORY_UPSIZE_CELLS := place14358

# 5_12_skew (flow/top/eco_skew.tcl): capture registers delayed by buffer chains, and read-address
# chains whose slowest buffers went up in size (runs top_signoff_7 and top_eco_23).
HISTORY_SKEW_DELAYS := u_ifft.u_rotate_link. {out_data[16] out_data[17] out_data[18] out_data[19] out_data[20] \
  out_data[22] out_data[23] out_data[24] out_data[25] out_data[30]} {sg13g2_buf_2 sg13g2_buf_2} skew_link_out \
  u_ifft.g_rotate[0].u_rotate. {product_b[25] product_b[26] product_b[27] product_b[28] \
  product_b[29] product_b[30] product_b[31]} {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2} skew_first_product \
  u_ifft.g_stage[1].u_stage.g_macro_read. {read_register[24] read_register[25]} {sg13g2_buf_2 sg13g2_buf_2} skew_read
HISTORY_SKEW_CHAINS := u_ifft.g_stage[4].u_stage.stored[1] 0.15 u_ifft.g_stage[4].u_stage.stored[24] 0.15 \
  u_ifft.g_stage[4].u_stage.stored[30] 0.15

# 5_16_hold: a buffer after _72159_, the a22oi that drove u_ifft.g_stage[4].u_stage.stored[1] over
# 371 um (run top_rep_8, BUFFER_PINS).
HISTORY_BUFFER_PINS_5_16 := _72159_/Y

# 5_18_hold: buffers after the four a21oi that drove the collector's nets across the spine and
# after _78173_ (sg13g2_nor4_1) at a delay-line clock gate's enable (runs top_pins_1 and top_pins_2).
HISTORY_BUFFER_PINS_5_18 := _76598_/Y _76793_/Y _76989_/Y _77023_/Y _78173_/Y
