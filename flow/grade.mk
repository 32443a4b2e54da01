.PHONY: grade grade-sdc check-grade-fault

FLOW_HOME ?= /opt/orfs/flow
GRADE_KIT ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_DIR = $(BUILD)/grade
GRADE_LOOSE = tests/cases/grade_loose

# the committed sdc/grade.sdc must be what the installed kit gives, or every mode is timed on a stale grade.
$(GRADE_DIR)/libs.mk $(GRADE_DIR)/grade.sdc &: flow/grade.tcl flow/grade.cfg
	@mkdir -p $(GRADE_DIR)
	tclsh flow/grade.tcl -kit $(GRADE_KIT) -settings flow/grade.cfg -sdc $(GRADE_DIR)/grade.sdc -mk $(GRADE_DIR)/libs.mk
	@cmp -s $(GRADE_DIR)/grade.sdc sdc/grade.sdc || { echo "sdc/grade.sdc differs from the set-up of the installed kit: run make grade-sdc"; rm -f $(GRADE_DIR)/libs.mk; exit 1; }

grade: $(GRADE_DIR)/libs.mk

grade-sdc:
	@mkdir -p $(GRADE_DIR)
	tclsh flow/grade.tcl -kit $(GRADE_KIT) -settings flow/grade.cfg -sdc sdc/grade.sdc -mk $(GRADE_DIR)/libs.mk

# case name, kit, settings, expected exit code, lines that the log must hold
define grade_case
status=0; \
tclsh flow/grade.tcl -kit $(2) -settings $(3) -sdc $(FAULT_DIR)/$(1).sdc -mk $(FAULT_DIR)/$(1).mk > $(FAULT_DIR)/$(1).log 2>&1 || status=$$?; \
found=1; \
for line in $(5); do grep -qF "$$line" $(FAULT_DIR)/$(1).log || found=0; done; \
if [ $$status -eq $(4) ] && [ $$found -eq 1 ]; then \
    echo "pass: $(1)"; passed=$$((passed + 1)); \
else \
    echo "FAIL: $(1), exit $$status"; cat $(FAULT_DIR)/$(1).log; failed=$$((failed + 1)); \
fi;
endef

# the loose kit is the installed one by links, with the SS register library replaced by a header at 0.70 V 25 C
# and one FF library left out.
FAULT_DIR = $(GRADE_DIR)/fault
check-grade-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/kit
	@test -d $(GRADE_KIT) || { echo "no kit at $(GRADE_KIT)"; exit 1; }
	@for file in $(GRADE_KIT)/*; do ln -s $$file $(FAULT_DIR)/kit/; done
	@rm -f $(FAULT_DIR)/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FAULT_DIR)/kit/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
	@cp $(GRADE_LOOSE)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FAULT_DIR)/kit/
	@passed=0; failed=0; \
	$(call grade_case,kit,$(GRADE_KIT),flow/grade.cfg,0,'wrote') \
	$(call grade_case,loose_settings,$(GRADE_KIT),$(GRADE_LOOSE)/grade.cfg,1,'cell_late 1.05 is looser' 'early 0.97 is looser' 'nothing written') \
	$(call grade_case,loose_kit,$(FAULT_DIR)/kit,flow/grade.cfg,1,'SEQ_RVT_SS_nldm_220123.lib: nom_voltage 0.70' 'operating_conditions PVT_0P7V_25C is not at 100 C' "SEQ_RVT_SS_nldm_220123.lib's default_max_transition of 80 ps" 'INVBUF_SLVT_FF_nldm_220122.lib is missing') \
	echo "check-grade-fault: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq 3
