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

bench_sources = python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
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
	$(bench_sources) > $(SIM_DIR)/files.f
	$(bench_runs) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f -v $(CELL_MODELS) $(MACRO_MODELS) --top cas_tb --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --seed $(SIM_SEED) $$args +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/run.$$name.log 2>&1; \
	done
	@$(call report_runs,$(SIM_DIR))

# every run under Verilator, built as the sign-off bench check builds it
bench:
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cas_tb -o bench --Mdir $(BENCH_DIR)/obj -j $(SIM_THREADS) \
	  -v $(CELL_MODELS) $(MACRO_MODELS) $$($(bench_sources)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep %Error $(BENCH_DIR)/build.log; exit 1; }
	$(bench_runs) | while read -r args; do \
	  name=$$(echo "$$args" | tr -d + | tr ' ' ,); \
	  $(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	done
	@$(call report_runs,$(BENCH_DIR))
