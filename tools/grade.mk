# Synthesis and equivalence of a speed grade, in the grade's own build folder

# Synthesis of one level: $(1) level, $(2) RTL files, $(3) black boxes
define synthesize
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=flow/constraints/$(1)$(GRADE_SUFFIX).sdc \
	SYNTH_FILES="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log || true
endef
SYNTH_SCRIPT += tools/grade.mk

# Equivalence of a netlist with the RTL: $(1) level, $(2) RTL files, $(3) black boxes, $(4) netlist, $(5) clocks.
# As for the 1.1 GHz grade, the job runs in the real build folder with copies of its inputs one folder below.
define prove_equal
	@echo "equiv: $(4) against the RTL of $(1)"
	@rm -rf $(realpath $(BUILD))/$(1)/equiv && mkdir -p $(realpath $(BUILD))/$(1)/equiv/in
	@$(PYTHON) scripts/netlist_without_ports.py $(4) $(BUILD)/$(1)/equiv/in/netlist.v --top $(1) --port scan_out
	@cp -r $(BUILD)/$(1)/synth/stages $(realpath $(BUILD))/$(1)/equiv/in/stages
	@$(GATESYN) ref --top $(1) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) --findings $(BUILD)/$(1)/equiv/in/ref.found -o $(BUILD)/$(1)/equiv/in/ref.v $(2) \
	  > $(BUILD)/$(1)/equiv/ref.log 2>&1 || { cat $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(5))]" $(if $(word 2,$(5)),"control_rule: off") \
	  "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/stages']" \
	  "budget_wall_s: 1800" "threads: $(TOOL_THREADS)" "report_json: report.json" "log_file: eqcheck.log" \
	  > $(BUILD)/$(1)/equiv/job.yaml
	cd $(realpath $(BUILD))/$(1)/equiv && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; exit $$status
endef

# Synthesis of a changed copy of a level's RTL into a folder of its own: $(1) top, $(2) output folder, $(3) RTL files
define synthesize_copy
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=flow/constraints/$(1)$(GRADE_SUFFIX).sdc \
	SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="" SYNTH_THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]' $(2)/synth.log || true
endef
