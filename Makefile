# one command rebuilds every result: make all
.PHONY: all model sim synth place signoff ci clean

BUILD ?= build

all: place

-include tools/tools.mk
-include model/model.mk
-include tools/sim.mk
-include flow/grade.mk
-include flow/flow.mk
-include checks/checks.mk
-include checks/stage_checks.mk
-include checks/targets.mk

# continuous integration, about 20 minutes
SIGNOFF ?= signoff
CI_DIR = $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench
CI_TOP_FUNCTION ?= lock,design,bench,coverage,mutants

ci:
	mkdir -p $(CI_DIR)
	$(MAKE) grade check-grade-fault
	$(SIGNOFF) run signoff/cas_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/slice_function
	$(SIGNOFF) run signoff/cas_sequencer.toml --only $(CI_TOP_FUNCTION) --out $(CI_DIR)/top_function
	$(MAKE) check-stage check-stage-fault
	$(MAKE) place equivalence check-floorplan check-floorplan-fault
	$(SIGNOFF) run signoff/cas_slice.toml --early $(BUILD)/cas_slice/placed.def --out $(CI_DIR)/slice_early
	$(MAKE) place-cas_sequencer
	$(SIGNOFF) run signoff/cas_sequencer.toml --early $(BUILD)/cas_sequencer/placed.def --out $(CI_DIR)/top_early
