# ORFS settings for arf_top, used through synthesis

include flow/common/orfs.mk

export DESIGN_NAME = arf_top
export PLATFORM = ihp-sg13g2

# The lane is a hard macro here. Its RTL stays out, and its Liberty view
# stands in for it as a black box.
export VERILOG_FILES ?= $(sort $(wildcard rtl/top/*.sv)) \
  rtl/common/arf_sram_tp512x32.sv rtl/common/arf_clock_gate.sv rtl/common/arf_reset_sync.sv
export SDC_FILE = flow/top/arf_top.func.sdc

# Macros
TOP_MEMORY = RM_IHPSG13_2P_512x32_c2_bm_bist
LANE_VIEWS ?= views/arf_lane
export ADDITIONAL_LEFS = $(call sram_lef,$(TOP_MEMORY)) $(LANE_VIEWS)/arf_lane.lef
export ADDITIONAL_LIBS = $(call sram_typ_lib,$(TOP_MEMORY)) $(LANE_VIEWS)/arf_lane_typ.lib
export ADDITIONAL_TYP_LIBS = $(call sram_typ_lib,$(TOP_MEMORY)) $(LANE_VIEWS)/arf_lane_typ.lib
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_lib,$(TOP_MEMORY)) $(LANE_VIEWS)/arf_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(call sram_fast_lib,$(TOP_MEMORY)) $(LANE_VIEWS)/arf_lane_fast.lib

# Corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
