.PHONY: floorplan place picture equivalence route finish check-clock-layers check-clock-layers-fault \
        equivalence-final flat-timing flat-timing-fault flat-timing-shift-fault FORCE

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SIGNOFF_SDC_DIR ?= /opt/signoff
export TOOL_THREADS

export LIB_FILES = $(SS_LIB_FILES)
export MACRO_LIB_FILES DONT_USE_CELLS
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# a stage reruns when the content of its inputs changes: each .sum holds their hashes
content_sum = { sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new && \
              if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

floorplan: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-floorplan
place: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-place
picture: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-picture
synth: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-synth
equivalence: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-equivalence
views: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-views

# clock tree, routing and finishing
route finish check-clock-layers check-clock-layers-fault equivalence-final: ; $(MAKE) --no-print-directory LEVEL=cas_slice level-$@
# two timing sessions at a time, in one make of the level: two makes of one level would race on its files
flat-timing: finish-cas_sequencer ; $(MAKE) -j2 --no-print-directory LEVEL=cas_sequencer level-flat-timing
flat-timing-fault: ; $(MAKE) --no-print-directory LEVEL=cas_sequencer level-flat-timing-fault
flat-timing-shift-fault: ; $(MAKE) --no-print-directory LEVEL=cas_sequencer level-flat-timing-shift-fault

# the same targets for a named level, one pattern rule each, since a pattern rule with several targets
# makes them all in one run
LEVEL_TARGETS = floorplan place picture synth equivalence views cts global-route route finish check-clock-layers \
                check-clock-layers-fault equivalence-final handoff-sdc
$(foreach target,$(LEVEL_TARGETS),$(eval $(target)-%: ; $$(MAKE) --no-print-directory LEVEL=$$* level-$(target)))

# the top takes the slice's abstract and timing views, which the slice's own run writes, and its GDS
$(addsuffix -cas_sequencer,floorplan place picture synth equivalence cts global-route route finish): views-cas_slice
finish-cas_sequencer: finish-cas_slice

ifdef LEVEL
include flow/$(LEVEL).mk

# library lists and dont-use of the grade set-up, which its own rule writes
include $(BUILD)/grade/libs.mk

# hardened blocks are read as their views at the slow corner
KIT_MACRO_LIB_FILES := $(MACRO_LIB_FILES)
ifdef BLOCKS
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/views/$(block).ss.lib)
MACRO_LIB_FILES := $(filter %.lib,$(BLOCK_VIEWS))
export FF_MACRO_LIB_FILES = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).ff.lib)
endif

B := $(BUILD)/$(LEVEL)
export LEVEL_DIR = $(B)
export SDC_FILE ?= sdc/$(LEVEL).func.sdc
export RTL_LIST = $(B)/rtl.f
export SYNTH_NETLIST = $(B)/synth.v
export SYNTH_STAGES = $(B)/synth_stages
export SYNTH_BLACKBOXES ?=
LEVEL_SDC = $(wildcard sdc/$(LEVEL).*.sdc) sdc/grade.sdc
STAGE_COMMON = flow/$(LEVEL).mk flow/flow.mk flow/open.tcl flow/stage.tcl flow/scan_chain.tcl tools/tools.mk $(LEVEL_SDC)
LEVEL_VARS = SDC_FILE LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS SC_LEF ADDITIONAL_LEFS

$(B) $(B)/logs $(B)/reports $(B)/views:
	mkdir -p $@

# sources
$(B)/rtl.f: FORCE | $(B)
	@python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith(("model/", "tb/"))))' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis
$(B)/synth.sum: $(B)/rtl.f $(BLOCK_VIEWS) FORCE
	@$(call content_sum,$(B)/rtl.f $$(cat $(B)/rtl.f) tools/synth.tcl tools/tools.mk $(LEVEL_SDC) $(BLOCK_VIEWS),$(LEVEL_VARS) DESIGN_NAME SYNTH_BLACKBOXES)
$(B)/synth.v: $(B)/synth.sum | $(B)/logs
	$(call synthesize,$(B)/synth.v,$(B)/logs/synth)
level-synth: $(B)/synth.v

# stage scripts; a level may bring its own for a stage
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
GLOBAL_PLACE_TCL ?= flow/global_place.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
DETAIL_PLACE_TCL ?= flow/detail_place.tcl

# layout stages, each from the checkpoint of the one before; a fifth argument lists the files that the
# stage script sources
define layout_stage_rule
$(B)/$(1).sum: $(B)/$(2).sum FORCE
	@$$(call content_sum,$(B)/$(2).sum $(3) $(5) $(STAGE_COMMON),$(LEVEL_VARS) $(FLOW_VARS))
$(B)/$(1).odb: $(B)/$(1).sum | $(B)/$(4) $(B)/logs $(B)/reports
	$$(call layout_stage,$(3),$(B)/logs/$(1).log)
endef
$(eval $(call layout_stage_rule,1_floorplan,synth,$(FLOORPLAN_TCL),synth.v))
$(eval $(call layout_stage_rule,2_pdn,1_floorplan,$(PDN_TCL),1_floorplan.odb))
$(eval $(call layout_stage_rule,3_scan_swap,2_pdn,$(SCAN_SWAP_TCL),2_pdn.odb))
$(eval $(call layout_stage_rule,4_global_place,3_scan_swap,$(GLOBAL_PLACE_TCL),3_scan_swap.odb))
$(eval $(call layout_stage_rule,5_scan_stitch,4_global_place,$(SCAN_STITCH_TCL),4_global_place.odb))
$(eval $(call layout_stage_rule,6_detail_place,5_scan_stitch,$(DETAIL_PLACE_TCL),5_scan_stitch.odb))

# reports and the placed DEF
$(B)/placed.sum: $(B)/6_detail_place.sum FORCE
	@$(call content_sum,$(B)/6_detail_place.sum flow/report.tcl $(STAGE_COMMON),$(LEVEL_VARS))
$(B)/placed.def: $(B)/placed.sum | $(B)/6_detail_place.odb
	$(call layout_stage,flow/report.tcl,$(B)/logs/report.log)

# picture from the DEF in OpenROAD, which has the viewer
$(B)/picture.sum: $(B)/placed.sum FORCE
	@$(call content_sum,$(B)/placed.sum flow/picture.tcl,)
$(B)/placed.png: $(B)/picture.sum | $(B)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(B)/placed.def IMAGE_FILE=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/logs/picture.log 2>&1 || { tail -20 $(B)/logs/picture.log; exit 1; }

# equivalence of the placed netlist with the rtl
$(B)/equivalence.log: $(B)/placed.def $(B)/synth.v
	$(call equivalence,$(B)/placed.v,$(realpath $(B))/equivalence.log)

level-floorplan: $(B)/2_pdn.odb
level-place: $(B)/placed.def $(B)/placed.png
level-picture: $(B)/placed.png
level-equivalence: $(B)/equivalence.log
# clock tree, routing and finishing stages
-include flow/backend.mk

# abstract and timing views for the level above, one corner a session, since a session with several
# corners loaded gives every view the slow corner's clock-to-output
VIEW_STAGE ?= 6_detail_place
VIEW_CORNERS ?= ss tt ff
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(B)/views/$(DESIGN_NAME).$(corner).lib)
# a level with hardened blocks reads their views of the same corner
view_macro_libs = $(if $(BLOCKS),$(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).$(1).lib),$(MACRO_LIB_FILES))
$(B)/views.sum: $(B)/$(VIEW_STAGE).sum FORCE
	@$(call content_sum,$(B)/$(VIEW_STAGE).sum flow/views.tcl $(STAGE_COMMON) $(foreach corner,$(VIEW_CORNERS),$(call view_macro_libs,$(corner))),$(LEVEL_VARS) VIEW_STAGE VIEW_CORNERS)
$(B)/views/$(DESIGN_NAME).lef: $(B)/views.sum | $(B)/$(VIEW_STAGE).odb $(B)/views $(B)/logs
	VIEW_STAGE=$(VIEW_STAGE) VIEW_LEF=$@ $(call layout_stage,flow/views.tcl,$(B)/logs/views_lef.log)
$(B)/views/$(DESIGN_NAME).%.lib: $(B)/views.sum | $(B)/$(VIEW_STAGE).odb $(B)/views $(B)/logs
	VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$* VIEW_LIB=$@ LIB_FILES="$($(shell echo $* | tr a-z A-Z)_LIB_FILES)" \
	    MACRO_LIB_FILES="$(call view_macro_libs,$*)" \
	    $(call layout_stage,flow/views.tcl,$(B)/logs/views_$*.log)
level-views: $(B)/views/$(DESIGN_NAME).lef $(VIEW_LIBS)
endif
