# Shared make pieces for both levels

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Views of a kit memory by corner
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_slow_lib = $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
sram_fast_lib = $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib
sram_typ_lib = $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib

# ORFS on one level, with every result, log and report under build/DESIGN/.
# Usage: $(call orfs,DESIGN,CONFIG) TARGET [VARIABLE=VALUE ...]
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(2) \
	WORK_HOME=build/$(1) \
	RESULTS_DIR=build/$(1) \
	LOG_DIR=build/$(1)/logs \
	REPORTS_DIR=build/$(1)/reports \
	OBJECTS_DIR=build/$(1)/objects

# Content record of the committed files that a stage reads (its prerequisites outside build/), put
# ahead of the stage in its recipe. make handoff compares each record with the checkout.
# Usage: $(call record_sources,DIR,STEM) && COMMAND
record_sources = mkdir -p $(1)/sources && sha256sum $(sort $(filter-out build/%,$^)) > $(1)/sources/$(2).sha256
