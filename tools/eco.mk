# Synthesis and equivalence of a changed copy of a level's RTL

# Synthesis into a folder of its own: $(1) top, $(2) output folder, $(3) RTL files
define synthesize_copy
	@mkdir -p $(2)
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=flow/constraints/$(1).sdc \
	SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="" SYNTH_THREADS=$(TOOL_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 30 $(2)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-04[0-2]' $(2)/synth.log || true
endef

# Equivalence of a netlist with a copy of the RTL: $(1) top, $(2) RTL files, $(3) netlist,
# $(4) synthesis folder of that copy, $(5) work folder, $(6) clocks.
# As for the base, the job runs in the real build folder with its inputs in in/, and the scan outputs leave both sides.
define prove_copy_equal
	@echo "equiv: $(3) against the changed RTL of $(1)"
	@rm -rf $(realpath build)/$(patsubst build/%,%,$(5)) && mkdir -p $(realpath build)/$(patsubst build/%,%,$(5))/in
	@$(PYTHON) scripts/netlist_without_ports.py $(3) $(5)/in/netlist.v --top $(1) --port scan_out
	@cp -r $(4)/stages $(5)/in/stages
	@$(GATESYN) ref --top $(1) --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --threads $(TOOL_THREADS) --findings $(5)/in/ref.found -o $(5)/in/ref.v $(2) \
	  > $(5)/ref.log 2>&1 || { cat $(5)/ref.log; exit 1; }
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(6))]" $(if $(word 2,$(6)),"control_rule: off") \
	  "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/stages']" \
	  "budget_wall_s: 1800" "threads: $(TOOL_THREADS)" "report_json: report.json" "log_file: eqcheck.log" \
	  > $(5)/job.yaml
	cd $(realpath build)/$(patsubst build/%,%,$(5)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log; exit $$status
endef
