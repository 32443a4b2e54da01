GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# synthesis
synthesize = $(GATESYN) --run-record $(2).run.json tools/synth.tcl > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }

# one layout stage: script, log
layout_stage = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -no_splash -log $(2) -exit $(1) > /dev/null 2>&1 || { tail -40 $(2); exit 1; }

# equivalence of a layout netlist against the rtl
EQCHECK_WALL ?= 1800

# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan is held off, and scan_out, which layout drives, is compared
# on neither side.
comma := ,
empty :=
space := $(empty) $(empty)
eq_dir = $(realpath $(LEVEL_DIR))/eqcheck
eq_libs = $(subst $(space),$(comma)$(space),$(strip $(abspath $(LIB_FILES) $(MACRO_LIB_FILES))))
define equivalence
rm -rf $(eq_dir) && mkdir -p $(eq_dir)/in
$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) --remove-port scan_out \
    -o $(eq_dir)/in/ref.v $$(cat $(RTL_LIST)) > $(eq_dir)/ref.log 2>&1 || { tail -20 $(eq_dir)/ref.log; exit 1; }
perl -0pe 's/,\s*scan_out\s*\);/);/; s/(\s)scan_out,\s*/$$1/' $(1) | \
    sed -e 's/^\( *\)output \(\[[0-9]*:0\]\) scan_out;/\1wire \2 scan_out;/' > $(eq_dir)/in/net.v
cp -r $(SYNTH_STAGES) $(eq_dir)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
  echo "liberty_files: [$(eq_libs)]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: [$(TAP_CELL_NAME)]"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(TOOL_THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(eq_dir)/job.yaml
cd $(eq_dir) && $(EQCHECK) --config job.yaml > $(2).tmp 2>&1; status=$$?; tail -5 $(2).tmp; \
    if [ $$status -eq 0 ]; then mv $(2).tmp $(2); else exit 1; fi
endef
