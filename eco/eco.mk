# Row-mask revision of the lane, made on the routed base

-include tools/eco.mk

ECO_PATCHES := eco/rowmask.patch eco/rowmask_bench.patch
ECO_COPY := build/eco
ECO_LANE := $(BUILD)/aida_lane_eco
ECO_TOP := $(BUILD)/aida_mvu_eco
ECO_BASE ?= $(BUILD)/aida_lane/layout/8_final.odb
# Folder in which the top's merge finds the changed lane beside the front end
ECO_MERGE := $(patsubst build%,build/eco%,$(BUILD))
ECO_SDC := flow/constraints/aida_lane$(GRADE_SUFFIX).sdc
ECO_SCRIPT ?= flow/aida_lane/eco.tcl
ECO_CORNERS := ss tt ff

.PHONY: eco eco-sources eco-synth eco-layout eco-views eco-gds eco-equiv eco-bench eco-signoff

# Patched copies of the RTL and the testbench, remade when a patch or a source changes
$(ECO_COPY)/sources.key: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(sort $(shell find rtl tb -type f))

$(ECO_COPY)/applied: $(ECO_COPY)/sources.key
	@echo "eco: patching copies of rtl/ and tb/"
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb
	@cp -r rtl tb $(ECO_COPY)/
	cd $(ECO_COPY) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/rowmask.patch
	cd $(ECO_COPY) && patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/eco/rowmask_bench.patch
	@touch $@

eco-sources: $(ECO_COPY)/applied

# Synthesis of the patched lane
eco_lane_files = $(call design_files,aida_lane_eco)

$(ECO_LANE)/synth/inputs.sha256: $(ECO_COPY)/applied FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(SYNTH_SCRIPT) $(ECO_SDC) designs/aida_lane_eco.json $(eco_lane_files)

$(ECO_LANE)/synth/aida_lane.v: $(ECO_LANE)/synth/inputs.sha256
	@echo "synth: aida_lane, row-mask revision"
	$(call synthesize_copy,aida_lane,$(ECO_LANE)/synth,$(eco_lane_files))

eco-synth: $(ECO_LANE)/synth/aida_lane.v

# The change on the routed base: new cones, placement among locked cells, incremental routing, fill.
# The base levels are built by their own rules (make final), never from here, and their content decides
# whether the change runs again.
$(ECO_LANE)/stamps/eco.key: $(ECO_LANE)/synth/aida_lane.v FORCE $(LAYOUT_ORDER)
	@test -f $(ECO_BASE) || { echo "eco: $(ECO_BASE) is missing, make final-aida_lane first"; exit 1; }
	@$(STAMP) $@ $(ECO_LANE)/synth/aida_lane.v $(ECO_BASE) $(ECO_SDC) $(ECO_SCRIPT) \
	  flow/aida_lane/setup.tcl flow/lib/common.tcl flow/scripts/eco_cones.py $(wildcard $(FLOW_HOOKS)) $(call layout_grade_scripts,aida_lane,eco)

$(ECO_LANE)/layout/8_final.odb: $(ECO_LANE)/stamps/eco.key
	@mkdir -p $(ECO_LANE)/logs && echo "layout: aida_lane row-mask change on $(ECO_BASE)"
	FLOW_ROOT=$(LAYOUT_FLOW_ROOT) FLOW_LEVEL=aida_lane FLOW_BUILD=$(CURDIR)/$(ECO_LANE) \
	  FLOW_NETLIST=$(CURDIR)/$(ECO_LANE)/synth/aida_lane.v FLOW_SDC=$(CURDIR)/$(ECO_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_ENV_EXTRA) ECO_BASE=$(CURDIR)/$(ECO_BASE) \
	  $(PNR_RUN) -log $(ECO_LANE)/logs/eco.log $(ECO_SCRIPT)

$(ECO_LANE)/final/aida_lane.def $(ECO_LANE)/final/aida_lane.v: $(ECO_LANE)/layout/8_final.odb
	@test -f $@

eco-layout: $(ECO_LANE)/final/aida_lane.def

# Timing views, one corner a session, and the abstract
define eco_view
$(ECO_LANE)/final/aida_lane_$(1).lib: $(ECO_LANE)/layout/8_final.odb flow/lib/views.tcl
	@echo "layout: aida_lane row-mask view $(1)"
	FLOW_ROOT=$(LAYOUT_FLOW_ROOT) FLOW_LEVEL=aida_lane FLOW_BUILD=$(CURDIR)/$(ECO_LANE) \
	  FLOW_NETLIST=$(CURDIR)/$(ECO_LANE)/synth/aida_lane.v FLOW_SDC=$(CURDIR)/$(ECO_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_ENV_EXTRA) FLOW_CORNER=$(1) FLOW_VIEW_STAGE=8_final \
	  $(PNR_RUN) -log $(ECO_LANE)/logs/view_$(1).log flow/lib/views.tcl
endef
$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_view,$(corner))))

$(ECO_LANE)/final/aida_lane.lef: $(ECO_LANE)/final/aida_lane_ss.lib
	@test -f $@

eco-views: $(ECO_LANE)/final/aida_lane.lef $(foreach corner,$(ECO_CORNERS),$(ECO_LANE)/final/aida_lane_$(corner).lib)

# GDS of the lane, and of the unchanged top around the changed lane, whose DEF is the base top's, copied beside
# it for the revision's sign-off to compare with the base.
# The top's merge reads its partitions beside its DEF, so the DEF is copied into a folder that holds the changed lane.
$(ECO_LANE)/final/aida_lane.gds: $(ECO_LANE)/final/aida_lane.def
	$(PYTHON) flow/scripts/merge_gds.py --level aida_lane --platform $(PLATFORM_DIR) --def $< --out $@

$(ECO_TOP)/final/aida_mvu.gds: $(ECO_LANE)/final/aida_lane.gds $(ECO_LANE)/final/aida_lane.lef FORCE
	@test -f $(BUILD)/aida_mvu/final/aida_mvu.def || { echo "eco: the top's final DEF is missing, make final-aida_mvu first"; exit 1; }
	@rm -rf $(ECO_MERGE)/top && mkdir -p $(ECO_MERGE)/top/aida_mvu/final $(ECO_MERGE)/top/aida_lane $(ECO_MERGE)/top/aida_fe
	@cp $(BUILD)/aida_mvu/final/aida_mvu.def $(ECO_MERGE)/top/aida_mvu/final/
	@mkdir -p $(ECO_TOP)/final && cp $(BUILD)/aida_mvu/final/aida_mvu.def $(ECO_TOP)/final/aida_mvu.def
	@ln -s $(realpath $(ECO_LANE)/final) $(ECO_MERGE)/top/aida_lane/final
	@ln -s $(realpath $(BUILD)/aida_fe/final) $(ECO_MERGE)/top/aida_fe/final
	$(PYTHON) flow/scripts/merge_gds.py --level aida_mvu --platform $(PLATFORM_DIR) \
	  --def $(ECO_MERGE)/top/aida_mvu/final/aida_mvu.def --out $@

eco-gds: $(ECO_LANE)/final/aida_lane.gds $(ECO_TOP)/final/aida_mvu.gds

eco: eco-gds eco-views

# Equivalence of the changed lane's routed netlist with the patched RTL
eco-equiv: $(ECO_LANE)/final/aida_lane.v
	$(call prove_copy_equal,aida_lane,$(eco_lane_files),$(ECO_LANE)/final/aida_lane.v,$(ECO_LANE)/synth,$(ECO_LANE)/equiv,clk_core)

# Bench of the row-mask revision on the patched RTL, and the sign-off of both levels
eco-bench: $(ECO_COPY)/applied
	$(SIGNOFF) run signoff/aida_lane$(GRADE_SUFFIX)_eco.toml --only lock,design,bench --out build/signoff_work/aida_lane$(GRADE_SUFFIX)_eco_bench

eco-signoff: eco
	$(SIGNOFF) run signoff/aida_lane$(GRADE_SUFFIX)_eco.toml -j $(TOOL_THREADS)
	$(SIGNOFF) run signoff/aida_mvu$(GRADE_SUFFIX)_eco.toml -j $(TOOL_THREADS)
