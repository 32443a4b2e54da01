.PHONY: checks-targets check-bench-queues check-bench-queues-fault check-handoff-timing-fault check-scan check-scan-fault check-reset-x check-reset-x-fault check-slvt check-utilization \
        check-channels check-derates check-idle-power check-slvt-fault check-utilization-fault check-channels-fault \
        check-derates-fault check-idle-power-fault

CHECKS_DIR = $(BUILD)/checks
CELL_MODEL_DIR = $(CHECKS_DIR)/cells
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS = $(foreach vt,R L SL,$(CELL_MODEL_DIR)/cells_$(vt).v)
CHECK_MACRO_MODELS = model/fakeregfile_128x64.sv
RTL_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# targets of the specification that sign-off does not measure
SLVT_LIMIT = 32
UTILIZATION_LIMIT = 54
CHANNEL_LIMIT = 12
IDLE_LIMIT = 15
DERATE_LATE = 1.092 1.05 1.144
DERATE_EARLY = 0.95 0.95 0.90

# The kit models only the regular threshold. The other two flavours are the same logic under their own names.
$(CELL_MODEL_DIR)/cells_%.v:
	mkdir -p $(CELL_MODEL_DIR)
	for file in $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file || exit 1; \
	done > $@.tmp && mv $@.tmp $@

check-scan check-slvt check-derates check-idle-power: ; $(MAKE) --no-print-directory LEVEL=$(or $(LEVEL),cas_slice) level-$@
# one rule each, since a pattern rule with several targets makes them all in one run
check-scan-%: ; $(MAKE) --no-print-directory LEVEL=$* level-check-scan
check-slvt-%: ; $(MAKE) --no-print-directory LEVEL=$* level-check-slvt
check-derates-%: ; $(MAKE) --no-print-directory LEVEL=$* level-check-derates
check-idle-power-%: ; $(MAKE) --no-print-directory LEVEL=$* level-check-idle-power
check-scan-fault check-utilization: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-$@
check-channels: ; $(MAKE) --no-print-directory LEVEL=cas_sequencer level-$@
check-slvt-fault check-utilization-fault check-derates-fault check-idle-power-fault: ; \
    $(MAKE) --no-print-directory LEVEL=cas_slice level-$@
check-channels-fault: ; $(MAKE) --no-print-directory LEVEL=cas_sequencer level-$@
# the hand-off folder read alone, and the placed cells by kind
check-handoff-timing-%: ; $(MAKE) --no-print-directory LEVEL=$* level-check-handoff-timing
cell-kinds-%: ; $(MAKE) --no-print-directory LEVEL=$* level-cell-kinds
check-handoff-timing-fault: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-$@

# Bench sources change an element of an array of queues only through constant indexes, since Verilator, which
# the sign-off's bench check builds with, applies such a change through a variable index to the wrong queues.
BENCH_QUEUE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' \
                      2>/dev/null) checks/reset_x_tb.sv checks/scan_shift_tb.sv
BENCH_QUEUE_DIR = $(CHECKS_DIR)/bench_queues
check-bench-queues:
	mkdir -p $(BENCH_QUEUE_DIR)
	case " $(BENCH_QUEUE_FILES) " in *" tb/cas_tb.sv "*) ;; *) echo "FAIL the bench's file list was not read"; exit 1 ;; esac
	status=0; python3 checks/bench_queues.py $(BENCH_QUEUE_FILES) > $(BENCH_QUEUE_DIR)/report.txt || status=$$?; \
	cat $(BENCH_QUEUE_DIR)/report.txt; sed -n '$$s/^bench_queues: /TARGET bench queues: /p' $(BENCH_QUEUE_DIR)/report.txt; \
	exit $$status
# bad inputs: the scripts' push written as a queue method again, a flood's push as a write to an element, and the
# model's take of a waiting lane as a slice
check-bench-queues-fault:
	mkdir -p $(BENCH_QUEUE_DIR)
	sed 's/script\[port\] = {script\[port\], request};/script[port].push_back(request);/' tb/cas_bench_pkg.sv \
	    > $(BENCH_QUEUE_DIR)/fault_method.sv
	sed 's/pushed\[slice\] = {pushed\[slice\], addr};/pushed[slice][pushed[slice].size()] = addr;/' tb/cas_tb.sv \
	    > $(BENCH_QUEUE_DIR)/fault_element.sv
	sed 's/chain\.waiting\[port\] = waiting;/chain.waiting[port] = chain.waiting[port][1:$$];/' model/cas_ref_model.sv \
	    > $(BENCH_QUEUE_DIR)/fault_slice.sv
	! cmp -s tb/cas_bench_pkg.sv $(BENCH_QUEUE_DIR)/fault_method.sv && ! cmp -s tb/cas_tb.sv $(BENCH_QUEUE_DIR)/fault_element.sv \
	    && ! cmp -s model/cas_ref_model.sv $(BENCH_QUEUE_DIR)/fault_slice.sv
	if python3 checks/bench_queues.py $(BENCH_QUEUE_DIR)/fault_method.sv $(BENCH_QUEUE_DIR)/fault_element.sv \
	    $(BENCH_QUEUE_DIR)/fault_slice.sv > $(BENCH_QUEUE_DIR)/fault.txt; then echo "bench queue check passes a bad input"; exit 1; fi
	cat $(BENCH_QUEUE_DIR)/fault.txt
	grep -q 'fault_method.sv:[0-9]*: push_back through index port ' $(BENCH_QUEUE_DIR)/fault.txt
	grep -q 'fault_element.sv:[0-9]*: element of pushed written ' $(BENCH_QUEUE_DIR)/fault.txt
	grep -q 'fault_slice.sv:[0-9]*: queue slice up to ' $(BENCH_QUEUE_DIR)/fault.txt
	@echo "TARGET bench queues: FAIL on all three bad inputs, as it must"

# every check at both levels; one that cannot run fails, and the others still run
CHECK_TARGETS = check-bench-queues check-bench-queues-fault check-scan-cas_slice check-scan-cas_sequencer check-scan-fault check-reset-x check-reset-x-fault \
                check-slvt-cas_slice check-slvt-cas_sequencer check-utilization check-channels \
                check-derates-cas_slice check-derates-cas_sequencer check-idle-power-cas_slice check-idle-power-cas_sequencer \
                check-slvt-fault check-utilization-fault check-channels-fault check-derates-fault check-idle-power-fault
checks-targets:
	@failed=0; passed=0; mkdir -p $(CHECKS_DIR); : > $(CHECKS_DIR)/summary.txt; \
	for target in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    echo "$$verdict $$target" >> $(CHECKS_DIR)/summary.txt; \
	    case $$target in *-fault) indent="    bad input, must fail: " ;; *) indent="    " ;; esac; \
	    grep -h '^TARGET' $(CHECKS_DIR)/$$target.log | sed "s/^/$$indent/" >> $(CHECKS_DIR)/summary.txt; \
	done; \
	cat $(CHECKS_DIR)/summary.txt; \
	echo "checks-targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# four-state reset of the rtl top: no control output unknown once the resets have taken hold
RESET_DIR = $(CHECKS_DIR)/reset
reset_simulation = $(call check_simulate,$(1) checks/reset_x_tb.sv,$(CELL_MODEL_DIR)/cells_R.v,,,reset_x_tb,$(2))

check-reset-x: $(CELL_MODEL_DIR)/cells_R.v
	@test -n "$(RTL_SOURCES)" || { echo "FAIL no rtl file list in design.json"; exit 1; }
	mkdir -p $(RESET_DIR)
	$(call reset_simulation,$(RTL_SOURCES) $(CHECK_MACRO_MODELS),$(RESET_DIR)/reset_x.log) || { tail -20 $(RESET_DIR)/reset_x.log; exit 1; }
	@grep -E '^(reset|unknown):' $(RESET_DIR)/reset_x.log

# a copy of the rtl with one ingress register left out of reset must fail
RESET_FAULT = tests/cases/faults/ingress_spare_unreset.patch
check-reset-x-fault: $(CELL_MODEL_DIR)/cells_R.v
	@test -n "$(RTL_SOURCES)" || { echo "FAIL no rtl file list in design.json"; exit 1; }
	rm -rf $(RESET_DIR)/fault && mkdir -p $(RESET_DIR)/fault
	cp --parents $(RTL_SOURCES) $(CHECK_MACRO_MODELS) $(RESET_DIR)/fault/
	patch -s -p1 -d $(RESET_DIR)/fault < $(RESET_FAULT)
	if $(call reset_simulation,$(addprefix $(RESET_DIR)/fault/,$(RTL_SOURCES) $(CHECK_MACRO_MODELS)),$(RESET_DIR)/fault.log); then \
	    echo "reset check passed an unreset register"; exit 1; fi
	grep '^unknown: cl0_req_ready' $(RESET_DIR)/fault.log
	@echo "reset check fails on an unreset register"

ifdef LEVEL
CHECK_LEVEL_DIR = $(CHECKS_DIR)/$(LEVEL)
LAYOUT_NETLIST = $(firstword $(wildcard $(B)/final.v) $(B)/placed.v)
LAYOUT_DEF = $(firstword $(wildcard $(B)/final.def) $(B)/placed.def)
LAYOUT_SPEF = $(if $(wildcard $(B)/final.def),$(B)/final.spef)
BLOCK_NETLISTS = $(foreach block,$(BLOCKS),$(firstword $(wildcard $(BUILD)/$(block)/final.v) $(BUILD)/$(block)/placed.v))
LEVEL_INPUTS = $(LAYOUT_NETLIST) $(BLOCK_NETLISTS)

FAULT_DIR = $(CHECK_LEVEL_DIR)/faults

$(CHECK_LEVEL_DIR) $(FAULT_DIR):
	mkdir -p $@

define have_inputs
@for file in $(1); do test -f $$file || { echo "FAIL cannot run: no $$file"; exit 1; }; done
endef

# a script on a bad input must fail on its judged value, not on an input that it cannot read
define must_fail
if $(1) > $(2) 2>&1; then echo "$(3) passed a bad input"; exit 1; fi
grep '^TARGET $(3) .* FAIL$$' $(2)
endef

openroad_script = openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(1)
check_openroad = $(call openroad_script,$(1)) > $(2) 2>&1; status=$$?; \
    grep -E '^(TARGET|channel|placed|derate_|full:|idle:)' $(2); \
    if [ $$status -ne 0 ]; then grep -q '^TARGET' $(2) || tail -20 $(2); exit 1; fi

# scan shift through every chain of the stitched netlist
scan_trace = tclsh checks/scan_chains.tcl -top $(DESIGN_NAME) -cells "$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS)" -out $(1)
scan_simulation = $(call check_simulate,checks/scan_shift_tb.sv $(1),$(CHECK_CELL_MODELS) $(CHECK_MACRO_MODELS),$(2),\
    SCAN_DUT=$(DESIGN_NAME),scan_shift_tb,$(2)/scan_shift.log)

level-check-scan: $(CHECK_CELL_MODELS) | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LEVEL_INPUTS))
	$(call scan_trace,$(CHECK_LEVEL_DIR)/scan_chains.svh) $(LEVEL_INPUTS) > $(CHECK_LEVEL_DIR)/scan_chains.txt \
	    || { grep -v '^chain' $(CHECK_LEVEL_DIR)/scan_chains.txt; exit 1; }
	$(call scan_simulation,$(LEVEL_INPUTS),$(CHECK_LEVEL_DIR)) || { grep -v ' 0 wrong' $(CHECK_LEVEL_DIR)/scan_shift.log | tail -20; exit 1; }
	@tail -1 $(CHECK_LEVEL_DIR)/scan_chains.txt
	@grep '^scan shift' $(CHECK_LEVEL_DIR)/scan_shift.log

# a chain cut at one flop's scan input fails the trace, and a flop that does not shift fails the simulation
level-check-scan-fault: $(CHECK_CELL_MODELS) | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LAYOUT_NETLIST))
	rm -rf $(CHECK_LEVEL_DIR)/fault && mkdir -p $(CHECK_LEVEL_DIR)/fault
	tclsh checks/scan_fault.tcl SI $(LAYOUT_NETLIST) $(CHECK_LEVEL_DIR)/fault/cut.v
	if $(call scan_trace,$(CHECK_LEVEL_DIR)/fault/cut.svh) $(CHECK_LEVEL_DIR)/fault/cut.v > $(CHECK_LEVEL_DIR)/fault/cut.txt; then \
	    echo "scan check passed a cut chain"; exit 1; fi
	grep '^FAIL chain' $(CHECK_LEVEL_DIR)/fault/cut.txt
	tclsh checks/scan_fault.tcl SE $(LAYOUT_NETLIST) $(CHECK_LEVEL_DIR)/fault/held.v
	$(call scan_trace,$(CHECK_LEVEL_DIR)/fault/scan_chains.svh) $(CHECK_LEVEL_DIR)/fault/held.v > $(CHECK_LEVEL_DIR)/fault/held.txt
	if $(call scan_simulation,$(CHECK_LEVEL_DIR)/fault/held.v,$(CHECK_LEVEL_DIR)/fault); then \
	    echo "scan check passed a flop that does not shift"; exit 1; fi
	grep -E '^chain .* [1-9][0-9]* wrong' $(CHECK_LEVEL_DIR)/fault/scan_shift.log
	@echo "scan check fails on both faults"

# share of SLVT cells, blocks counted once for each instance
level-check-slvt: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LEVEL_INPUTS))
	tclsh checks/vt_share.tcl -top $(DESIGN_NAME) -limit $(SLVT_LIMIT) $(LEVEL_INPUTS) > $(CHECK_LEVEL_DIR)/slvt.txt; \
	    status=$$?; cat $(CHECK_LEVEL_DIR)/slvt.txt; exit $$status

# the netlist with its regular cells renamed to SLVT must fail
level-check-slvt-fault: | $(FAULT_DIR)
	$(call have_inputs,$(LEVEL_INPUTS))
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LAYOUT_NETLIST) > $(FAULT_DIR)/slvt.v
	$(call must_fail,tclsh checks/vt_share.tcl -top $(DESIGN_NAME) -limit $(SLVT_LIMIT) $(FAULT_DIR)/slvt.v $(BLOCK_NETLISTS),\
	    $(FAULT_DIR)/slvt.txt,slvt_share_pct)

# utilization of the slice at the start of placement
level-check-utilization: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(SYNTH_NETLIST))
	DEF_FILE=$(LAYOUT_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	    $(call check_openroad,checks/utilization.tcl,$(CHECK_LEVEL_DIR)/utilization.log)

# the synthesized cells counted twice must fail
level-check-utilization-fault: | $(FAULT_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(SYNTH_NETLIST))
	cat $(SYNTH_NETLIST) $(SYNTH_NETLIST) > $(FAULT_DIR)/twice.v
	$(call must_fail,DEF_FILE=$(LAYOUT_DEF) SYNTH_NETLIST=$(FAULT_DIR)/twice.v UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	    $(call openroad_script,checks/utilization.tcl),$(FAULT_DIR)/utilization.log,slice_start_utilization_pct)

# channels between the slices at the top
level-check-channels: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(ADDITIONAL_LEFS))
	DEF_FILE=$(LAYOUT_DEF) CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_BLOCKS=8 CHANNEL_MASTER=$(firstword $(BLOCKS)) \
	    $(call check_openroad,checks/channels.tcl,$(CHECK_LEVEL_DIR)/channels.log)

# the easternmost slice moved 8 um further east must fail
level-check-channels-fault: | $(FAULT_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(ADDITIONAL_LEFS))
	awk '$$1 == "UNITS" {dbu = $$4} $$1 == "-" && $$2 == "u_slice7" && $$3 == "$(firstword $(BLOCKS))" && $$5 == "FIXED" {$$7 += 8 * dbu} {print}' \
	    $(LAYOUT_DEF) > $(FAULT_DIR)/moved_slice.def
	$(call must_fail,DEF_FILE=$(FAULT_DIR)/moved_slice.def CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_BLOCKS=8 \
	    CHANNEL_MASTER=$(firstword $(BLOCKS)) $(call openroad_script,checks/channels.tcl),$(FAULT_DIR)/channels.log,slice_channel_um)

# derates in force on a cell arc, a net and the typical-only macro
level-check-derates: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(LAYOUT_SPEF))
	DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) DERATE_MACRO=$(firstword $(TYPICAL_ONLY_MACROS)) \
	    DERATE_LATE="$(DERATE_LATE)" DERATE_EARLY="$(DERATE_EARLY)" \
	    $(call check_openroad,checks/derates.tcl,$(CHECK_LEVEL_DIR)/derates.log)

# constraints that loosen the late cell derate to 1.05 must fail
level-check-derates-fault: | $(FAULT_DIR)
	$(call have_inputs,$(LAYOUT_DEF) $(LAYOUT_SPEF))
	{ sed "s#^set sdc_dir .*#set sdc_dir $(CURDIR)/sdc#" $(SDC_FILE); echo 'set_timing_derate -late -cell_delay 1.05'; } \
	    > $(FAULT_DIR)/loose_derate.sdc
	$(call must_fail,SDC_FILE=$(FAULT_DIR)/loose_derate.sdc DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) \
	    DERATE_MACRO=$(firstword $(TYPICAL_ONLY_MACROS)) DERATE_LATE="$(DERATE_LATE)" DERATE_EARLY="$(DERATE_EARLY)" \
	    $(call openroad_script,checks/derates.tcl),$(FAULT_DIR)/derates.log,derate_late_cell)

# Idle against full-load power of the standard cells, from the workload run on the layout netlist. The run's
# log gives the windows in ns, and each window is cut from the run's VCD.
POWER_VCD ?= $(B)/workload.vcd
POWER_LOG ?= $(B)/workload.log
POWER_SCOPE ?= $(if $(BLOCKS),cas_tb/dut,cas_tb/dut/u_slice0)
figure = $$(awk -v name=$(1) '$$1 == "FIGURE" && $$2 == name {print $$3}' $(POWER_LOG))
level-check-idle-power: $(POWER_VCD) $(POWER_LOG) | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(POWER_VCD) $(POWER_LOG) $(LAYOUT_DEF) $(LAYOUT_SPEF))
	mkdir -p $(CHECK_LEVEL_DIR)/power
	for window in full idle; do \
	    start=$(call figure,$${window}_start_ns); end=$(call figure,$${window}_end_ns); \
	    test -n "$$start" -a -n "$$end" || { echo "FAIL no $$window window in $(POWER_LOG)"; exit 1; }; \
	    awk -v start_ns=$$start -v end_ns=$$end -f checks/vcd_window.awk $(POWER_VCD) > $(CHECK_LEVEL_DIR)/power/$$window.vcd || exit 1; \
	done
	DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) WINDOW_DIR=$(CHECK_LEVEL_DIR)/power VCD_SCOPE=$(POWER_SCOPE) IDLE_LIMIT=$(IDLE_LIMIT) \
	    $(call check_openroad,checks/idle_power.tcl,$(CHECK_LEVEL_DIR)/idle_power.log)

# the full-load window given as the idle one must fail
level-check-idle-power-fault: | $(FAULT_DIR)
	$(call have_inputs,$(CHECK_LEVEL_DIR)/power/full.vcd $(LAYOUT_DEF) $(LAYOUT_SPEF))
	mkdir -p $(FAULT_DIR)/power
	ln -sf $(abspath $(CHECK_LEVEL_DIR)/power/full.vcd) $(FAULT_DIR)/power/full.vcd
	ln -sf $(abspath $(CHECK_LEVEL_DIR)/power/full.vcd) $(FAULT_DIR)/power/idle.vcd
	$(call must_fail,DEF_FILE=$(LAYOUT_DEF) SPEF_FILE=$(LAYOUT_SPEF) WINDOW_DIR=$(FAULT_DIR)/power VCD_SCOPE=$(POWER_SCOPE) \
	    IDLE_LIMIT=$(IDLE_LIMIT) $(call openroad_script,checks/idle_power.tcl),$(FAULT_DIR)/idle_power.log,idle_power_pct)
# The hand-off read as chip integration would: each mode at SS, TT and FF in a fresh OpenSTA session of its
# own, with the kit's Liberty, the register file's view and, at the top, the slices' views from the same
# folder. Each worst slack is set beside the signed-off one.
HANDOFF_LEVEL_DIR = $(BUILD)/handoff/$(LEVEL)
HANDOFF_CHECK_DIR = $(CHECK_LEVEL_DIR)/handoff
HANDOFF_CORNERS = ss tt ff
handoff_libs = $($(call upper,$(1))_LIB_FILES) $(KIT_MACRO_LIB_FILES) \
    $(foreach block,$(BLOCKS),$(BUILD)/handoff/$(block)/$(block).$(1).lib)
upper = $(shell echo $(1) | tr a-z A-Z)
# level folder, mode, corner, SDC, report
handoff_timing = HANDOFF_LEVEL_DIR=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(strip $(4)) \
    HANDOFF_LIBS="$(call handoff_libs,$(3))" HANDOFF_REPORT=$(strip $(5)) \
    sta -no_init -no_splash -threads $(TOOL_THREADS) -exit checks/handoff_timing.tcl
level-check-handoff-timing: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).v $(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).spef \
	    $(foreach mode,func shift,$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).$(mode).sdc) $(BUILD)/signoff/$(LEVEL)/report.json)
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_timing,$(HANDOFF_LEVEL_DIR),$(mode),$(corner),$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).$(mode).sdc,\
	    $(HANDOFF_CHECK_DIR)/$(mode).$(corner).txt) > $(HANDOFF_CHECK_DIR)/$(mode).$(corner).log 2>&1 || \
	    { tail -20 $(HANDOFF_CHECK_DIR)/$(mode).$(corner).log; exit 1; };))
	python3 checks/handoff_compare.py $(BUILD)/signoff/$(LEVEL)/report.json $(HANDOFF_CHECK_DIR)/*.txt \
	    > $(CHECK_LEVEL_DIR)/handoff_timing.txt; status=$$?; cat $(CHECK_LEVEL_DIR)/handoff_timing.txt; exit $$status

# the project's own SDC, which sources the port-budget helper and reads flow variables, must fail
level-check-handoff-timing-fault: | $(FAULT_DIR)
	$(call have_inputs,$(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).v $(HANDOFF_LEVEL_DIR)/$(DESIGN_NAME).spef)
	$(call must_fail,$(call handoff_timing,$(HANDOFF_LEVEL_DIR),func,ss,$(SDC_FILE),$(FAULT_DIR)/handoff_timing.txt),\
	    $(FAULT_DIR)/handoff_timing.log,handoff_sdc)

# the placed cells of the routed checkpoint by kind
level-cell-kinds: | $(CHECK_LEVEL_DIR)
	$(call have_inputs,$(B)/10_finish.odb)
	CELL_KINDS_ODB=$(B)/10_finish.odb CELL_KINDS_REPORT=$(CHECK_LEVEL_DIR)/cell_kinds.txt \
	    $(call layout_stage,checks/cell_kinds.tcl,$(CHECK_LEVEL_DIR)/cell_kinds.log)
	cat $(CHECK_LEVEL_DIR)/cell_kinds.txt
endif

# the simulator's rules come last, since they take the level's netlist and cell models from above
include tools/checks.mk
