# Synthesis, simulation and equivalence commands

GATESYN ?= gatesyn
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Synthesis of one level: $(1) level, $(2) RTL files, $(3) black boxes
define synthesize
	@SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_SDC=flow/constraints/$(1).sdc \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]' build/$(1)/synth/synth.log || true
endef
SYNTH_SCRIPT := tools/synth.tcl tools/synth.mk

# Lint of one level's RTL: $(1) top, $(2) RTL files.
# The kit's cell models are primitives that lint refuses, so the clock gate gets a port-only stub.
LINT_CELLS := build/lint/cells.v
$(LINT_CELLS):
	@mkdir -p $(dir $@)
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $@

define lint_rtl
	$(GATESYN) lint --rules chip --portable --top $(1) --empty-blackboxes --ours $(LINT_CELLS) \
	  --ours rtl/models/fakeregfile_64x64.sv --ours rtl/models/fakeram_256x64.sv --threads $(TOOL_THREADS) $(2)
endef

# Four-state simulation: $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs.
# The clock-gate cell comes from the kit's own model.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define simulate
	$(POPPY) sim -f $(1) -v $(CELL_MODELS) --top $(2) --seed $(3) $(4)
endef

# Equivalence of a netlist with the RTL: $(1) level, $(2) RTL files, $(3) black boxes, $(4) netlist, $(5) clocks.
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real build folder
# with copies of its inputs one folder below. The scan outputs leave both sides, since stitching rewires them.
EQUIV_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) $(MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

define prove_equal
	@echo "equiv: $(4) against the RTL of $(1)"
	@rm -rf $(realpath build)/$(1)/equiv && mkdir -p $(realpath build)/$(1)/equiv/in
	@$(PYTHON) scripts/netlist_without_ports.py $(4) build/$(1)/equiv/in/netlist.v --top $(1) --port scan_out
	@cp -r build/$(1)/synth/stages $(realpath build)/$(1)/equiv/in/stages
	@$(GATESYN) ref --top $(1) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) --findings build/$(1)/equiv/in/ref.found -o build/$(1)/equiv/in/ref.v $(2) \
	  > build/$(1)/equiv/ref.log 2>&1 || { cat build/$(1)/equiv/ref.log; exit 1; }
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(5))]" $(if $(word 2,$(5)),"control_rule: off") \
	  "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/stages']" \
	  "budget_wall_s: 1800" "threads: $(TOOL_THREADS)" "report_json: report.json" "log_file: eqcheck.log" \
	  > build/$(1)/equiv/job.yaml
	cd $(realpath build)/$(1)/equiv && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; exit $$status
endef
