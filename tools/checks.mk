POPPY ?= poppy
CHECK_SEED ?= 1

# four-state simulation: sources, cell libraries, include folders, defines, top, log. Exit 1 on $error or a
# failed assertion.
check_simulate = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(CHECK_SEED) \
    $(addprefix -I,$(3)) $(addprefix -D,$(4)) $(1) $(addprefix -v ,$(2)) --top $(5) > $(6) 2>&1

ifdef LEVEL
# The workload run of the rtl bench with the level's layout netlist in place of its own rtl (slice 0, or the
# top's own cells with the slices as rtl). The netlist and its cells are compiled into a library of their own,
# and a configuration binds the instance to it. The dump goes two levels down, to the pins of the cells,
# because the power analysis annotates pins and ignores a net's own activity. The run only drives activity, so
# it leaves the bench's throughput targets out (+no_targets), which the bench check judges. The run follows the content of
# the netlist and never builds one.
WORKLOAD_DIR = $(CHECK_LEVEL_DIR)/workload
WORKLOAD_INSTANCE = $(if $(BLOCKS),cas_tb.dut,cas_tb.dut.u_slice0)
WORKLOAD_SOURCES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(DESIGN_JSON))

$(B)/workload.sum: FORCE | $(B)
	@$(call content_sum,$(wildcard $(LAYOUT_NETLIST)) $(WORKLOAD_SOURCES) $(CHECK_MACRO_MODELS) tools/checks.mk,LAYOUT_NETLIST BENCH_PERIOD_NS CHECK_SEED)

$(B)/workload.vcd $(B)/workload.log &: $(B)/workload.sum $(CHECK_CELL_MODELS)
	@test -f $(LAYOUT_NETLIST) || { echo "FAIL cannot run: no $(LAYOUT_NETLIST)"; exit 1; }
	rm -f $(B)/workload.vcd $(B)/workload.log
	mkdir -p $(WORKLOAD_DIR)
	printf '%s\n' 'config workload_config;' '  design work.cas_tb work.workload_dump;' '  default liblist work gate;' \
	    '  instance $(WORKLOAD_INSTANCE) liblist gate work;' 'endconfig' > $(WORKLOAD_DIR)/workload_config.sv
	printf '%s\n' 'module workload_dump;' '  initial begin' '    $$dumpfile("$(B)/workload.vcd");' \
	    '    $$dumpvars(2, $(WORKLOAD_INSTANCE));' '  end' 'endmodule' > $(WORKLOAD_DIR)/workload_dump.sv
	$(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --seed $(CHECK_SEED) \
	    -work work $(WORKLOAD_SOURCES) $(CHECK_MACRO_MODELS) -v $(CELL_MODEL_DIR)/cells_R.v \
	    $(WORKLOAD_DIR)/workload_dump.sv $(WORKLOAD_DIR)/workload_config.sv \
	    -work gate $(LAYOUT_NETLIST) $(addprefix -v ,$(CHECK_CELL_MODELS)) \
	    --top workload_config +test=workload +no_targets +period_ns=$(BENCH_PERIOD_NS) > $(WORKLOAD_DIR)/run.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|test|BENCH)' $(WORKLOAD_DIR)/run.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(WORKLOAD_DIR)/run.log; then \
	        echo "FAIL workload run on $(LAYOUT_NETLIST)"; rm -f $(B)/workload.vcd; exit 1; fi
	cp $(WORKLOAD_DIR)/run.log $(B)/workload.log
endif
