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
-include formal/formal.mk

# continuous integration, about 20 minutes
SIGNOFF ?= signoff
CI_DIR = $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench
CI_TOP_FUNCTION ?= lock,design,bench,coverage,mutants

ci:
	mkdir -p $(CI_DIR)
	$(MAKE) grade check-grade-fault check-bench-queues check-bench-queues-fault
	$(SIGNOFF) run signoff/cas_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/slice_function
	$(SIGNOFF) run signoff/cas_sequencer.toml --only $(CI_TOP_FUNCTION) --out $(CI_DIR)/top_function
	$(MAKE) -j4 proofs
	$(MAKE) check-stage check-stage-fault
	$(MAKE) place equivalence check-floorplan check-floorplan-fault
	$(SIGNOFF) run signoff/cas_slice.toml --early $(BUILD)/cas_slice/placed.def --out $(CI_DIR)/slice_early
	$(MAKE) place-cas_sequencer
	$(SIGNOFF) run signoff/cas_sequencer.toml --early $(BUILD)/cas_sequencer/placed.def --out $(CI_DIR)/top_early

# every level from a clean checkout to GDS, the whole sign-off runs at the release bars and the own checks
SIGNOFF_DIR = $(BUILD)/signoff
signoff:
	$(MAKE) finish-cas_slice finish-cas_sequencer
	$(SIGNOFF) run signoff/cas_slice.toml --release --out $(SIGNOFF_DIR)/cas_slice
	$(SIGNOFF) run signoff/cas_sequencer.toml --release --out $(SIGNOFF_DIR)/cas_sequencer
	$(MAKE) flat-timing flat-timing-fault flat-timing-shift-fault check-clock-layers check-clock-layers-cas_sequencer \
	    check-clock-layers-fault
	$(MAKE) checks-targets
	$(MAKE) cell-kinds-cas_slice cell-kinds-cas_sequencer

# hand-off of both levels: routed databases, GDS, views, netlists, parasitics, constraints that read alone,
# the grade set-up and the clock-layer and idle-power reports; then each level is read from the folder alone
# in a timing session of each mode and corner, beside the figures of the sign-off run in build/signoff
HANDOFF_DIR = $(BUILD)/handoff
handoff:
	$(MAKE) finish-cas_slice finish-cas_sequencer
	$(MAKE) views-cas_sequencer handoff-sdc-cas_slice handoff-sdc-cas_sequencer
	$(MAKE) check-clock-layers check-clock-layers-cas_sequencer check-idle-power-cas_slice check-idle-power-cas_sequencer
	rm -rf $(HANDOFF_DIR)
	for level in cas_slice cas_sequencer; do \
	    mkdir -p $(HANDOFF_DIR)/$$level/reports && \
	    cp $(BUILD)/$$level/10_finish.odb $(HANDOFF_DIR)/$$level/$$level.odb && \
	    for kind in gds v spef def; do cp $(BUILD)/$$level/final.$$kind $(HANDOFF_DIR)/$$level/$$level.$$kind || exit 1; done && \
	    cp $(BUILD)/$$level/views/* $(HANDOFF_DIR)/$$level/ && \
	    cp $(BUILD)/$$level/handoff_sdc/$$level.func.sdc $(BUILD)/$$level/handoff_sdc/$$level.shift.sdc $(HANDOFF_DIR)/$$level/ && \
	    cp $(BUILD)/$$level/reports/clock_layers.txt $(HANDOFF_DIR)/$$level/reports/ && \
	    cp $(BUILD)/checks/$$level/idle_power.log $(HANDOFF_DIR)/$$level/reports/ && \
	    cp $(BUILD)/checks/$$level/power/full.power.rpt $(BUILD)/checks/$$level/power/idle.power.rpt $(HANDOFF_DIR)/$$level/reports/ \
	    || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/grade
	cp flow/grade.tcl flow/grade.cfg $(GRADE_DIR)/grade.sdc $(GRADE_DIR)/libs.mk $(HANDOFF_DIR)/grade/
	cd $(HANDOFF_DIR) && find . -type f ! -name 'SHA256SUMS*' | sort | xargs sha256sum > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	$(MAKE) check-handoff-timing-cas_slice check-handoff-timing-cas_sequencer check-handoff-timing-fault
