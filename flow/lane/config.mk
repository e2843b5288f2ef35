# ORFS settings for arf_lane, used through synthesis

include flow/common/orfs.mk

export DESIGN_NAME = arf_lane
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/lane/*.sv)) $(addprefix rtl/common/,arf_clock_gate.sv arf_reset_sync.sv arf_sram_sp512x64.sv)
export SDC_FILE = flow/lane/arf_lane.func.sdc

# Memories
LANE_MEMORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(call sram_lef,$(LANE_MEMORY))
export ADDITIONAL_LIBS = $(call sram_typ_lib,$(LANE_MEMORY))
export ADDITIONAL_TYP_LIBS = $(call sram_typ_lib,$(LANE_MEMORY))
export ADDITIONAL_SLOW_LIBS = $(call sram_slow_lib,$(LANE_MEMORY))
export ADDITIONAL_FAST_LIBS = $(call sram_fast_lib,$(LANE_MEMORY))

# Corners
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Every memory of the lane is a macro, so an unpacked array in the RTL is always registers or wires.
# Without this flag slang turns a continuously assigned array into a memory that Yosys can't map.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
