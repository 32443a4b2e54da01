.PHONY: check-stage check-stage-fault

check-stage check-stage-fault: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-$@

ifdef LEVEL
CHECK_STAGE ?= 5_scan_stitch

# constraints, endpoints, macros and supplies of a placed checkpoint
level-check-stage: $(B)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(call layout_stage,checks/stage_check.tcl,$(B)/logs/check_$(CHECK_STAGE).log) || { tail -30 $(B)/logs/check_$(CHECK_STAGE).log; exit 1; }
	@tail -1 $(B)/logs/check_$(CHECK_STAGE).log

# a constraint on a port that does not exist must fail the check
level-check-stage-fault: $(B)/$(CHECK_STAGE).odb
	mkdir -p $(B)/fault
	{ cat $(SDC_FILE); echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]'; } > $(B)/fault/unmatched.sdc
	sed -i "s#^set sdc_dir .*#set sdc_dir $(CURDIR)/sdc#" $(B)/fault/unmatched.sdc
	if ( SDC_FILE=$(B)/fault/unmatched.sdc CHECK_STAGE=$(CHECK_STAGE) $(call layout_stage,checks/stage_check.tcl,$(B)/logs/check_fault.log) ) > /dev/null; then \
	    echo "stage check passed a constraint that matches nothing"; exit 1; fi
	grep -q "FAIL constraints print" $(B)/logs/check_fault.log
	@echo "stage check fails on a constraint that matches nothing"
endif
