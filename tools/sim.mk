POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_DIR = $(BUILD)/sim
BENCH_DIR = $(BUILD)/bench
BENCH_PERIOD_NS ?= 1.25

# the clock-gate cell comes from the kit's cell models, the register file from the project's own model
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = model/fakeregfile_128x64.sv

design_sources = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
bench_only_sources = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'

# the bench under Verilator: folder, design sources
define bench_build
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cas_tb -o bench --Mdir $(1)/obj -j $(SIM_THREADS) \
  -v $(CELL_MODELS) $(MACRO_MODELS) $(2) $$($(bench_only_sources)) > $(1)/build.log 2>&1 \
  || { grep %Error $(1)/build.log; exit 1; }
endef
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# one line a run, with its verdict; fails unless every run ends in BENCH PASS
define report_runs
failed=0; \
for log in $(1)/run.*.log; do \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
  echo "$$(basename $$log .log | cut -d. -f2-): $${verdict:-no verdict}"; \
  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
done; \
exit $$failed
endef

.PHONY: sim bench

# every run in the simulator, in four states
sim:
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	{ $(design_sources); $(bench_only_sources); } > $(SIM_DIR)/files.f
	$(bench_runs) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f -v $(CELL_MODELS) $(MACRO_MODELS) --top cas_tb --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --seed $(SIM_SEED) $$args +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/run.$$name.log 2>&1; \
	done
	@$(call report_runs,$(SIM_DIR))

# every run under Verilator
bench:
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	$(call bench_build,$(BENCH_DIR),$$($(design_sources)))
	$(bench_runs) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	done
	@$(call report_runs,$(BENCH_DIR))

# the wait bound of the slow drain, on the hot table of commit 35c8903 and on the project's own, in epochs of 15,000 cycles
DRAIN_FAULT = tests/cases/faults/table_stamp_order.patch
DRAIN_FAULT_DIR = $(BUILD)/drain_fault
DRAIN_FAULT_RUN = +test=drain +drain_epoch=15000 +seed=2
define drain_bench
$(call bench_build,$(1),$(2))
$(1)/obj/bench $(DRAIN_FAULT_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1 || true
endef

.PHONY: check-drain-bound-fault drain-bound-own drain-bound-fault
drain-bound-own:
	rm -rf $(DRAIN_FAULT_DIR)/own && mkdir -p $(DRAIN_FAULT_DIR)/own
	$(call drain_bench,$(DRAIN_FAULT_DIR)/own,$$($(design_sources)))

drain-bound-fault:
	rm -rf $(DRAIN_FAULT_DIR)/fault && mkdir -p $(DRAIN_FAULT_DIR)/fault/src
	cp --parents $$($(design_sources)) $(DRAIN_FAULT_DIR)/fault/src/
	patch -s -p1 -d $(DRAIN_FAULT_DIR)/fault/src < $(DRAIN_FAULT)
	$(call drain_bench,$(DRAIN_FAULT_DIR)/fault,$$($(design_sources) | sed 's|^|$(DRAIN_FAULT_DIR)/fault/src/|'))

check-drain-bound-fault: drain-bound-own drain-bound-fault
	@grep -h '^slow drain:' $(DRAIN_FAULT_DIR)/own/run.log $(DRAIN_FAULT_DIR)/fault/run.log
	@grep -q '^BENCH PASS' $(DRAIN_FAULT_DIR)/own/run.log && ! grep -q '^BENCH FAIL' $(DRAIN_FAULT_DIR)/own/run.log \
	  || { echo "slow drain failed on the own table"; exit 1; }
	@grep -q '^BENCH FAIL' $(DRAIN_FAULT_DIR)/fault/run.log && grep -q '^ERROR .* slow drain: .* over the bound' $(DRAIN_FAULT_DIR)/fault/run.log \
	  || { echo "slow drain did not fail on its bound with the table of 35c8903"; exit 1; }
	@! grep -E 'ERROR|Error' $(DRAIN_FAULT_DIR)/fault/run.log | grep -v 'slow drain: .* over the bound' \
	  || { echo "the table of 35c8903 failed on more than the wait bound"; exit 1; }
	@echo "slow drain bound fails on the table of 35c8903 and holds on the own table"
