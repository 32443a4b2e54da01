.PHONY: level-cts level-global-route level-route level-eco level-finish level-gds level-final-picture \
        level-check-clock-layers level-check-clock-layers-fault level-equivalence-final level-flat-timing \
        level-flat-timing-fault level-flat-timing-shift-fault

export FF_LIB_FILES
FLOW_VARS += FF_LIB_FILES $(BACKEND_VARS)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Clock trees of both levels are built of LVT cells in clusters of up to 48 registers. With RVT cells in
# clusters of 24 the slice's registers sat 520 ps behind its pin at SS, two gates and up to nine buffers
# deep, and every port and top-level path carried the derate spread of that latency. LVT costs less leakage
# than it saves in buffers; SLVT took the slice's idle share over its limit.
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_TREE_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 48
export CTS_CLUSTER_DIAMETER ?= 50
export CTS_BUFFER_DISTANCE ?= 100

# stage scripts; a level may bring its own for a stage
CTS_TCL ?= flow/cts.tcl
GLOBAL_ROUTE_TCL ?= flow/global_route.tcl
ROUTE_TCL ?= flow/route.tcl
FINISH_TCL ?= flow/finish.tcl
BACKEND_SOURCES = flow/corners.tcl $(FF_MACRO_LIB_FILES)

$(eval $(call layout_stage_rule,7_cts,6_detail_place,$(CTS_TCL),6_detail_place.odb,$(BACKEND_SOURCES)))
$(eval $(call layout_stage_rule,8_global_route,7_cts,$(GLOBAL_ROUTE_TCL),7_cts.odb,$(BACKEND_SOURCES)))
$(eval $(call layout_stage_rule,9_route,8_global_route,$(ROUTE_TCL),8_global_route.odb,$(BACKEND_SOURCES)))

# ECO on the routed database. Its rule is spelled out so that its settings enter its own sum alone and
# leave the earlier stages as they are. Slew and capacitance margins are percentages of the limits. The
# setup margin (ps) is that of the repair on the global routes unless a level sets its own.
ECO_TCL ?= flow/eco.tcl
export ECO_SLEW_MARGIN ?= 20
export ECO_CAP_MARGIN ?= 10
export ECO_SETUP_MARGIN ?= $(ROUTE_SETUP_MARGIN)
export ECO_ROUNDS ?= 3
ECO_VARS = ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_ROUNDS
$(B)/9_1_eco.sum: $(B)/9_route.sum FORCE
	@$(call content_sum,$(B)/9_route.sum $(ECO_TCL) $(BACKEND_SOURCES) $(STAGE_COMMON),$(LEVEL_VARS) $(FLOW_VARS) $(ECO_VARS))
$(B)/9_1_eco.odb: $(B)/9_1_eco.sum | $(B)/9_route.odb $(B)/logs $(B)/reports
	$(call layout_stage,$(ECO_TCL),$(B)/logs/9_1_eco.log)

$(eval $(call layout_stage_rule,10_finish,9_1_eco,$(FINISH_TCL),9_1_eco.odb,$(BACKEND_SOURCES)))

# final DEF, netlist and parasitics come with the last checkpoint
$(B)/final.def $(B)/final.v $(B)/final.spef: $(B)/10_finish.odb
	@test -f $@

# the level above takes its views from the routed checkpoint
VIEW_STAGE = 10_finish

# Constraints for the hand-off: each mode's SDC as signed off, applied to the routed checkpoint and written
# out so that it reads alone. The project's own SDCs stay as they are for the flow.
HANDOFF_MODES = func shift
$(B)/handoff_sdc.sum: $(B)/10_finish.sum FORCE
	@$(call content_sum,$(B)/10_finish.sum flow/handoff_sdc.tcl $(STAGE_COMMON) $(BACKEND_SOURCES),$(LEVEL_VARS))
$(B)/handoff_sdc/$(DESIGN_NAME).%.sdc: $(B)/handoff_sdc.sum | $(B)/10_finish.odb $(B)/final.spef $(B)/logs
	mkdir -p $(B)/handoff_sdc
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(call layout_stage,flow/handoff_sdc.tcl,$(B)/logs/handoff_sdc_$*.log)
level-handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(B)/handoff_sdc/$(DESIGN_NAME).$(mode).sdc)

# stream of the routed DEF with the cells' layouts; the reader takes relative paths from the DEF's folder
$(B)/final.gds: $(B)/final.def flow/gds_merge.py $(GDS_FILES)
	klayout -zz -r flow/gds_merge.py -rd design=$(B)/final.def -rd out=$(B)/final.tmp.gds -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" -rd cells="$(abspath $(GDS_FILES))" -rd empty="$(GDS_ALLOW_EMPTY)" \
	    > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; exit 1; }
	mv -f $(B)/final.tmp.gds $@

$(B)/final.png: $(B)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(B)/final.def IMAGE_FILE=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/final_picture.log 2>&1 || { tail -20 $(B)/logs/final_picture.log; exit 1; }

level-cts: $(B)/7_cts.odb
level-global-route: $(B)/8_global_route.odb
level-route: $(B)/9_route.odb
level-eco: $(B)/9_1_eco.odb
level-finish: $(B)/final.gds $(B)/final.png
level-gds: $(B)/final.gds
level-final-picture: $(B)/final.png

# clock trunks stay on their layers
clock_layers = DEF_FILE=$(1) CLOCK_TRUNK_LAYERS=$(CLOCK_TRUNK_LAYERS) openroad -no_init -no_splash -exit checks/clock_layers.tcl

level-check-clock-layers: $(B)/final.def
	$(call clock_layers,$<) > $(B)/reports/clock_layers.txt; status=$$?; cat $(B)/reports/clock_layers.txt; exit $$status

# the plain M5 runs of one long trunk moved to M3 must fail; runs that end in a via stay, or the DEF is unreadable
level-check-clock-layers-fault: $(B)/final.def
	net=$$(awk '$$1 == "trunk" {for (i = 3; i < NF; i += 2) if ($$i == "M5" && $$(i + 1) + 0 > 5) {sub(/:$$/, "", $$2); print $$2; exit}}' $(B)/reports/clock_layers.txt); \
	test -n "$$net" || { echo "no long trunk listed: run level-check-clock-layers first"; exit 1; }; \
	awk -v net="$$net" '$$1 == "-" {inside = ($$2 == net)} inside && /(NEW|ROUTED) M5 \( [^)]* \) \( [^)]* \) *;?$$/ {sub(/ M5 /, " M3 ")} {print}' $< > $(B)/fault_trunk_layer.def; \
	if $(call clock_layers,$(B)/fault_trunk_layer.def) > $(B)/reports/fault_trunk_layer.txt; then \
	    echo "clock layer check passed $$net on M3"; exit 1; fi; \
	grep -q "^FAIL $$net " $(B)/reports/fault_trunk_layer.txt
	@echo "clock layer check fails on a trunk routed on M3"

# equivalence of the routed netlist with the rtl
$(B)/equivalence_final.log: $(B)/final.v $(B)/synth.v
	$(call equivalence,$(B)/final.v,$(realpath $(B))/equivalence_final.log)
level-equivalence-final: $(B)/equivalence_final.log

# Timing across the levels, each block instance with its own routed netlist and parasitics, one corner a
# session; the run fails on a negative slack or on anything that it cannot read.
ifdef BLOCKS
FLAT_CORNERS ?= ss ff
CLOCK_MATCH ?= 30
FLAT_INPUTS = $(B)/final.v $(B)/final.spef $(foreach block,$(BLOCKS),$(BUILD)/$(block)/final.v $(BUILD)/$(block)/final.spef)
$(B)/reports/flat_timing_%.rpt: $(FLAT_INPUTS) checks/flat_timing.tcl checks/annotation.tcl $(LEVEL_SDC) | $(B)/reports $(B)/logs
	FLAT_CORNER=$* FLAT_REPORT=$@.tmp FLAT_BUILD=$(BUILD) FLAT_BLOCKS="$(BLOCKS)" CLOCK_MATCH=$(CLOCK_MATCH) \
	    BLOCK_LIB_FILES="$(KIT_MACRO_LIB_FILES)" \
	    LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	    $(call layout_stage,checks/flat_timing.tcl,$(B)/logs/flat_timing_$*.log)
	mv -f $@.tmp $@
# the shift mode, where scan_en is data, with its figures
$(B)/reports/flat_timing_shift_%.rpt: $(FLAT_INPUTS) checks/flat_timing.tcl checks/annotation.tcl $(LEVEL_SDC) | $(B)/reports $(B)/logs
	FLAT_CORNER=$* FLAT_MODE=shift SDC_FILE=sdc/$(LEVEL).shift.sdc FLAT_REPORT=$@.tmp FLAT_BUILD=$(BUILD) \
	    FLAT_BLOCKS="$(BLOCKS)" CLOCK_MATCH=$(CLOCK_MATCH) BLOCK_LIB_FILES="$(KIT_MACRO_LIB_FILES)" \
	    LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	    $(call layout_stage,checks/flat_timing.tcl,$(B)/logs/flat_timing_shift_$*.log)
	mv -f $@.tmp $@
level-flat-timing: $(foreach corner,$(FLAT_CORNERS),$(B)/reports/flat_timing_$(corner).rpt $(B)/reports/flat_timing_shift_$(corner).rpt)
	@cat $^

# constraints with 60 ps of hold uncertainty must fail at FF
level-flat-timing-fault: $(FLAT_INPUTS) | $(B)/logs
	mkdir -p $(B)/faults
	{ sed "s#^set sdc_dir .*#set sdc_dir $(CURDIR)/sdc#" $(SDC_FILE); echo 'set_clock_uncertainty -hold 60 [all_clocks]'; } \
	    > $(B)/faults/hold_uncertainty.sdc
	rm -f $(B)/faults/flat_timing_ff.rpt
	if ( SDC_FILE=$(B)/faults/hold_uncertainty.sdc FLAT_CORNER=ff FLAT_REPORT=$(B)/faults/flat_timing_ff.rpt \
	    FLAT_BUILD=$(BUILD) FLAT_BLOCKS="$(BLOCKS)" CLOCK_MATCH=$(CLOCK_MATCH) BLOCK_LIB_FILES="$(KIT_MACRO_LIB_FILES)" \
	    LIB_FILES="$(FF_LIB_FILES)" $(call layout_stage,checks/flat_timing.tcl,$(B)/logs/flat_timing_fault.log) ) > /dev/null; then \
	    echo "flat timing passed 60 ps of hold uncertainty"; exit 1; fi
	grep -H '^hold\|^result' $(B)/faults/flat_timing_ff.rpt
	grep -q '^result: FAIL (.*hold' $(B)/faults/flat_timing_ff.rpt
	@echo "flat timing fails on a hold miss"

# in the shift mode, constraints with 100 ps of hold uncertainty must fail the scan_en paths at FF
level-flat-timing-shift-fault: $(FLAT_INPUTS) | $(B)/logs
	mkdir -p $(B)/faults
	{ sed "s#^set sdc_dir .*#set sdc_dir $(CURDIR)/sdc#" sdc/$(LEVEL).shift.sdc; echo 'set_clock_uncertainty -hold 100 [all_clocks]'; } \
	    > $(B)/faults/shift_hold_uncertainty.sdc
	rm -f $(B)/faults/flat_timing_shift_ff.rpt
	if ( SDC_FILE=$(B)/faults/shift_hold_uncertainty.sdc FLAT_MODE=shift FLAT_CORNER=ff \
	    FLAT_REPORT=$(B)/faults/flat_timing_shift_ff.rpt FLAT_BUILD=$(BUILD) FLAT_BLOCKS="$(BLOCKS)" CLOCK_MATCH=$(CLOCK_MATCH) \
	    BLOCK_LIB_FILES="$(KIT_MACRO_LIB_FILES)" LIB_FILES="$(FF_LIB_FILES)" \
	    $(call layout_stage,checks/flat_timing.tcl,$(B)/logs/flat_timing_shift_fault.log) ) > /dev/null; then \
	    echo "flat timing passed scan_en with 100 ps of hold uncertainty"; exit 1; fi
	grep -H '^scan_en\|^result' $(B)/faults/flat_timing_shift_ff.rpt
	grep -q '^result: FAIL (.*scan_en hold' $(B)/faults/flat_timing_shift_ff.rpt
	@echo "flat timing fails on a scan_en hold miss"
endif
