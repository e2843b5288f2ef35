# Model, benches, own checks and sign-off runs

SIGNOFF_JOBS ?= 4
signoff_only = signoff run signoff/$(1).toml --only $(2) --out build/signoff/$(1).$(subst $(comma),_,$(2)) -j $(SIGNOFF_JOBS)
comma := ,

.PHONY: test vectors model-test bench-lane bench-top \
	fourstate-lane fourstate-top checks-demo ci-early early-lane early-top signoff-lane signoff-top

# The test command
test: model-test fourstate-lane fourstate-top bench-lane bench-top

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 tests/model/test_model.py
	python3 tests/model/test_cases.py

bench-lane:
	$(call signoff_only,arf_lane,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

bench-top:
	$(call signoff_only,arf_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

fourstate-lane:
	tests/fourstate/run.sh lane

fourstate-top:
	tests/fourstate/run.sh top

# Own sign-off scripts on their hand-made cases, the second one failing
checks-demo:
	python3 signoff/scripts/current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--def tests/cases/em_pass/layout.def tests/cases/em_pass/VDD.current.csv
	! python3 signoff/scripts/current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--def tests/cases/em_fail/layout.def tests/cases/em_fail/VDD.current.csv

# Flat timing of the assembled top, with each level's extracted parasitics
flat-timing:
	for view in slow/func slow/shift fast/func fast/shift; do \
		FLAT_CORNER=$${view%/*} FLAT_MODE=$${view#*/} sta -no_init -exit signoff/scripts/flat_timing.tcl || exit 1; \
	done

# Constraints and taps before routing, every level
ci-early: early-lane early-top

early-lane: build/arf_lane/4_place.odb
	signoff run signoff/arf_lane.toml --early build/arf_lane/4_place.odb -j $(SIGNOFF_JOBS)

early-top: build/arf_top/1_synth.odb
	signoff run signoff/arf_top.toml --early build/arf_top/1_synth.v -j $(SIGNOFF_JOBS)
