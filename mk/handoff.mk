# Hand-off of both levels in one folder, from their final databases

HANDOFF ?= build/handoff
HANDOFF_LANE ?= build/arf_lane
HANDOFF_TOP ?= build/arf_top
HANDOFF_VIEWS ?= build/arf_lane_views
HANDOFF_BUDGETS ?= views/arf_lane
HANDOFF_LANE_RUN ?= lane_final_9
HANDOFF_TOP_RUN ?= top_rebuild_12
HANDOFF_JOBS ?= 2
HANDOFF_VIEWS_OUT ?= build/handoff_views

.PHONY: handoff handoff-views

handoff_corners := slow fast typ
handoff_modes := func shift
handoff_spef = $(1)/6_final$(if $(filter typ,$(2)),,_$(2)).spef
handoff_stdcell_slow := slow_1p08V_125C
handoff_stdcell_fast := fast_1p32V_m40C
handoff_stdcell_typ := typ_1p20V_25C
handoff_lane_memory := RM_IHPSG13_1P_512x64_c2_bm_bist
handoff_top_memory := RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_platform_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Each level's database, run and timing session by corner
handoff_db_arf_lane = $(HANDOFF_LANE)
handoff_run_arf_lane = $(HANDOFF_LANE_RUN)
handoff_sdc_arf_lane = flow/lane/arf_lane.$(1).sdc
handoff_lefs_arf_lane = $(handoff_platform_lefs) $(call sram_lef,$(handoff_lane_memory))
handoff_libs_arf_lane = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_stdcell_$(1)).lib $(call sram_$(1)_lib,$(handoff_lane_memory))

handoff_db_arf_top = $(HANDOFF_TOP)
handoff_run_arf_top = $(HANDOFF_TOP_RUN)
handoff_sdc_arf_top = flow/top/arf_top.$(1).sdc
handoff_lefs_arf_top = $(handoff_platform_lefs) $(call sram_lef,$(handoff_top_memory)) views/arf_lane/arf_lane.lef
handoff_libs_arf_top = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_stdcell_$(1)).lib $(call sram_$(1)_lib,$(handoff_top_memory)) \
  views/arf_lane/arf_lane_$(1).lib

handoff_levels := arf_lane arf_top

# Views written here and committed under views/LEVEL
handoff_sdc_names = $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(level).$(mode).$(corner).sdc)))
handoff_view_names = $(handoff_sdc_names) arf_lane_pins.csv
handoff_committed = views/$(firstword $(subst ., ,$(subst _pins,.,$(1))))/$(1)
lane_view_names ?= arf_lane.lef arf_lane_slow.lib arf_lane_fast.lib arf_lane_typ.lib
handoff_budgets = $(addprefix $(HANDOFF_BUDGETS)/,arf_lane_budgets.csv arf_lane_budgets.sdc arf_lane_clock.csv)

# Source, name and run of every copied file, and the same for the written ones (their sources
# joined by +)
handoff_copies = \
  $(foreach level,$(handoff_levels),$(addsuffix :$(handoff_run_$(level)), \
    $(handoff_db_$(level))/6_final.gds:$(level).gds $(handoff_db_$(level))/6_final.v:$(level).v \
    $(foreach corner,$(handoff_corners),$(call handoff_spef,$(handoff_db_$(level)),$(corner)):$(level)_$(corner).spef))) \
  $(foreach name,$(lane_view_names),$(HANDOFF_VIEWS)/$(name):$(name):$(HANDOFF_LANE_RUN)) \
  $(foreach budget,$(handoff_budgets),$(budget):$(notdir $(budget)):checkout)
handoff_sdc_sources = $(call handoff_sdc_$(1),$(2))+$(handoff_db_$(1))/6_final.v+$(call handoff_spef,$(handoff_db_$(1)),$(3))$(if \
  $(filter arf_top,$(1)),+views/arf_lane/arf_lane_$(3).lib)
handoff_written = \
  $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners), \
    $(level).$(mode).$(corner).sdc=$(call handoff_sdc_sources,$(level),$(mode),$(corner))=$(handoff_run_$(level))))) \
  arf_lane_pins.csv=$(HANDOFF_VIEWS)/arf_lane.lef=$(HANDOFF_LANE_RUN)
handoff_inputs = $(HANDOFF_LANE)/6_final.odb $(HANDOFF_TOP)/6_final.odb \
  $(filter-out $(HANDOFF_VIEWS)/% $(HANDOFF_BUDGETS)/%,$(foreach copy,$(handoff_copies),$(firstword $(subst :, ,$(copy)))))

# Stage records
# A dry run of the flow's make files, with each level's folder moved to a plan folder that is
# never written, prints every stage that the final databases and the lane's views depend on,
# with the command that records its committed prerequisites. The plan folder lies under build/,
# so record_sources leaves the stages' build inputs out, as it does in the flow.
# make -n still runs a recipe line that names $(MAKE) itself. The stage rules reach ORFS only
# through macros, so the dry run runs nothing, and the plan folder keeps the real databases out
# of reach all the same.
handoff_plan := build/handoff_plan
handoff_plan_vars = LANE=$(handoff_plan)/arf_lane TOP=$(handoff_plan)/arf_top LANE_VIEWS_BUILT=$(handoff_plan)/arf_lane_views \
  LANE_DB=$(handoff_plan)/arf_lane/6_final.odb
handoff_plan_targets = $(handoff_plan)/arf_lane/6_final.odb $(handoff_plan)/arf_top/6_final.odb $(handoff_plan)/arf_lane_views/arf_lane_typ.lib
handoff_check_sources = python3 tools/handoff/check_sources.py --plan $(HANDOFF)_logs/plan.txt --plan-dir $(handoff_plan)/$(1) \
  --records $(2)/sources --name $(1)

handoff_need = missing=; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "handoff: FAIL: $(2):$$missing"; exit 1; fi

# A folder is emptied before it is written, unless it holds a database or a subfolder, as every
# flow folder does (logs, sources).
handoff_fresh = if compgen -G "$(1)/*.odb" > /dev/null || [ -n "$$(find $(1) -mindepth 1 -maxdepth 1 -type d 2> /dev/null)" ]; \
  then echo "handoff: FAIL: $(1) holds a database or a subfolder and is not emptied"; exit 1; fi; \
  rm -rf $(1) $(1)_logs && mkdir -p $(1) $(1)_logs

handoff_compare = status=0; for pair in $(1); do committed=$${pair%%=*}; built=$${pair\#*=}; \
  if ! cmp -s $$committed $$built; then echo "handoff: FAIL: $$committed differs from $$built, or one is missing"; status=1; fi; \
  done; exit $$status

# No rule here names a database as a prerequisite. make would then rebuild a level whenever one
# of its committed files is newer than its database, as after any checkout that touches them.
handoff:
	@$(call handoff_fresh,$(HANDOFF))
	@$(call handoff_need,$(handoff_inputs),source databases missing)
	@$(call handoff_need,$(addprefix $(HANDOFF_VIEWS)/,$(lane_view_names)),lane views missing (make views-lane))
	$(MAKE) --no-print-directory -n -B $(handoff_plan_vars) $(handoff_plan_targets) > $(HANDOFF)_logs/plan.txt
	@status=0; \
	$(call handoff_check_sources,arf_lane,$(HANDOFF_LANE)) || status=1; \
	$(call handoff_check_sources,arf_top,$(HANDOFF_TOP)) || status=1; \
	$(call handoff_check_sources,arf_lane_views,$(HANDOFF_VIEWS)) || status=1; \
	exit $$status
	@$(call handoff_need,$(handoff_budgets),lane budgets missing (written by flow/lane_views/write_budgets.py))
	@$(call handoff_compare,$(foreach name,$(lane_view_names),views/arf_lane/$(name)=$(HANDOFF_VIEWS)/$(name)))
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) HANDOFF_VIEWS_OUT=$(HANDOFF) $(addprefix $(HANDOFF)/,$(handoff_view_names))
	@$(call handoff_compare,$(foreach name,$(handoff_view_names),$(call handoff_committed,$(name))=$(HANDOFF)/$(name)))
	for copy in $(handoff_copies); do IFS=: read -r source name run <<< "$$copy"; cp $$source $(HANDOFF)/$$name || exit 1; done
	python3 tools/handoff/manifest.py $(HANDOFF) \
	  --records $(HANDOFF_LANE)/sources $(HANDOFF_TOP)/sources $(HANDOFF_VIEWS)/sources \
	  --also mk/handoff.mk $(wildcard tools/handoff/*) $(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(call handoff_sdc_$(level),$(mode)))) \
	    $(addprefix views/arf_lane/,$(lane_view_names) arf_lane_budgets.csv arf_lane_budgets.sdc arf_lane_clock.csv) \
	    $(foreach name,$(handoff_view_names),$(call handoff_committed,$(name))) \
	  -- $(foreach copy,$(handoff_copies),$(word 2,$(subst :, ,$(copy)))=$(word 1,$(subst :, ,$(copy)))=$(word 3,$(subst :, ,$(copy)))) \
	  $(handoff_written)
	@echo "handoff: $(HANDOFF) complete, MANIFEST.csv"

# Constraints and pin order alone, with no source check, for the committed views
handoff-views:
	@$(call handoff_fresh,$(HANDOFF_VIEWS_OUT))
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(addprefix $(HANDOFF_VIEWS_OUT)/,$(handoff_view_names))

# The budget helper that the SDCs source counts from the mean clock arrival once the tree is
# built, so each corner's session writes its own reference registers.
handoff_part = $(word $(1),$(subst ., ,$*))
$(HANDOFF_VIEWS_OUT)/%.sdc:
	HANDOFF_DESIGN=$(call handoff_part,1) HANDOFF_CORNER=$(call handoff_part,3) \
	HANDOFF_SDC=$(call handoff_sdc_$(call handoff_part,1),$(call handoff_part,2)) \
	HANDOFF_LEFS="$(handoff_lefs_$(call handoff_part,1))" \
	HANDOFF_LIBS="$(call handoff_libs_$(call handoff_part,1),$(call handoff_part,3))" \
	HANDOFF_NETLIST=$(handoff_db_$(call handoff_part,1))/6_final.v \
	HANDOFF_SPEF=$(call handoff_spef,$(handoff_db_$(call handoff_part,1)),$(call handoff_part,3)) \
	HANDOFF_OUT=$@ openroad -no_init -no_splash -exit tools/handoff/write_sdc.tcl > $(HANDOFF_VIEWS_OUT)_logs/$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_VIEWS_OUT)_logs/$*.log; echo "handoff: FAIL: $@ (log $(HANDOFF_VIEWS_OUT)_logs/$*.log)"; exit 1; }

$(HANDOFF_VIEWS_OUT)/arf_lane_pins.csv:
	python3 tools/handoff/lane_pins.py $(HANDOFF_VIEWS)/arf_lane.lef --out $@
