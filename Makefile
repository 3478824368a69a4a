# Aida-MVU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := aida_lane aida_fe aida_mvu
PARTITIONS := aida_lane aida_fe
SIGNOFF ?= signoff
PYTHON ?= python3
STAMP := $(PYTHON) flow/scripts/stamp.py

# RTL files of a level, from its design file
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top is synthesized around its partitions
blackboxes_aida_mvu := $(PARTITIONS)
clocks_aida_lane := clk_core
clocks_aida_fe := clk_core
clocks_aida_mvu := clk_core clk_fab clk_pass

# Speed grade. The 1.1 GHz grade builds in build/ by default; GRADE=1g2 builds the 1.2 GHz grade in a folder of its
# own, with the constraints, settings and sign-off configurations that flow/grade_1g2.mk names.
GRADE ?=
BUILD := build
GRADE_SUFFIX :=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

-include tools/synth.mk
-include tools/pnr.mk
-include flow/layout.mk
-include checks/checks.mk
-include eco/eco.mk
ifneq ($(GRADE),)
include tools/grade.mk
endif

.PHONY: help cases cases-check lint bench synth equiv early power-sources check-floorplan signoff ci place route final FORCE
FORCE:

help:
	@echo "targets: cases cases-check lint sim bench synth synth-LEVEL equiv equiv-LEVEL place route final early check-floorplan signoff handoff ci"
	@echo "levels: $(LEVELS)"

# Test cases from their assembly
cases:
	$(PYTHON) model/gen_cases.py

# Committed test files against a fresh generation
cases-check:
	$(PYTHON) model/gen_cases.py --check

# Sign-off's checks of the bench on the RTL: the runs, their coverage and the mutants they catch
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Per-level rules
define level_rules
files_$(1) := $$(call design_files,$(1))

# Lint
.PHONY: lint-$(1)
lint-$(1): $$(LINT_CELLS)
	@echo "lint: $(1)"
	$$(call lint_rtl,$(1),$$(files_$(1)))

# Synthesis, redone when the content of its inputs changes
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $(BUILD)/$(1)/synth
	@$$(STAMP) $$@ $$(SYNTH_SCRIPT) flow/constraints/$(1)$(GRADE_SUFFIX).sdc designs/$(1).json $$(files_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synth: $(1)"
	$$(call synthesize,$(1),$$(files_$(1)),$$(blackboxes_$(1)))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Equivalence of the synthesized netlist, or another given as EQUIV_NETLIST, with the RTL
.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call prove_equal,$(1),$$(files_$(1)),$$(blackboxes_$(1)),$$(or $$(EQUIV_NETLIST),$(BUILD)/$(1)/synth/$(1).v),$$(clocks_$(1)))

# Bench on the RTL
.PHONY: bench-$(1)
bench-$(1):
	$$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml --only $$(BENCH_CHECKS) --out build/signoff_work/$(1)$(GRADE_SUFFIX)_bench

# Constraints and taps on the placed DEF, or on the netlist before placement
.PHONY: early-$(1)
early-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml --early $$(firstword $$(wildcard $(BUILD)/$(1)/layout/3_place.def) $(BUILD)/$(1)/synth/$(1).v) \
	  --out build/signoff_work/$(1)$(GRADE_SUFFIX)_early

# Layout stages: placement, detailed routing, and the final database with its GDS and views
.PHONY: place-$(1) route-$(1) final-$(1)
place-$(1): layout-$(1)-place
route-$(1): layout-$(1)-7_drt
final-$(1): layout-$(1)

# Whole sign-off of the level
.PHONY: signoff-$(1)
signoff-$(1):
	$$(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml -j $$(TOOL_THREADS)

endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

lint: $(addprefix lint-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

# The bench compiles once per level, so the levels run side by side
bench:
	$(MAKE) -j 3 --output-sync=target $(addprefix bench-,$(LEVELS))

# One run of the top's bench on the RTL in the four-state simulator, as in make sim TEST=matrix SEED=2
TEST ?= workload
SEED ?= 1
build/sim/aida_mvu.f: designs/aida_mvu.json
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + [macro["model"] for macro in design["macros"] if "model" in macro] + design["bench"]["files"]))' $< > $@

.PHONY: sim
sim: build/sim/aida_mvu.f
	$(call simulate,$<,aida_tb,$(SEED),+test=$(TEST) +seed=$(SEED))

# Layout stages at every level
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

# Placed design and flow settings against the floorplan and scan targets. The script reads the level's settings, and
# for a grade the grade's after them.
latest_def = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/layout/7_drt.def $(BUILD)/$(1)/layout/3_place.def) $(BUILD)/$(1)/layout/3_place.def)
stage_of = $(if $(findstring /final/,$(1)),final,placed)
partition_lefs := $(BUILD)/aida_lane/final/aida_lane.lef $(BUILD)/aida_fe/final/aida_fe.lef

check-floorplan:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py aida_lane $(call latest_def,aida_lane) --stage $(call stage_of,$(call latest_def,aida_lane)) \
	  --floorplan $(BUILD)/aida_lane/layout/1_floorplan.def || status=1; \
	$(PYTHON) scripts/check_floorplan.py aida_fe $(call latest_def,aida_fe) --stage $(call stage_of,$(call latest_def,aida_fe)) || status=1; \
	$(PYTHON) scripts/check_floorplan.py aida_mvu $(call latest_def,aida_mvu) --stage $(call stage_of,$(call latest_def,aida_mvu)) \
	  $(addprefix --lef ,$(partition_lefs)) || status=1; \
	bash tests/floorplan_fault.sh $(call latest_def,aida_lane) $(BUILD)/aida_lane/layout/1_floorplan.def || status=1; \
	exit $$status

# Layout results: stage reached, slack, router violations, unrouted nets, supplies
.PHONY: check-flow
check-flow:
	@status=0; \
	$(PYTHON) scripts/check_flow.py $(LEVELS) || status=1; \
	bash tests/flow_fault.sh || status=1; \
	exit $$status

# Bump feed points on the top's M9 straps, from its final DEF or else its floorplan
.PHONY: power-sources
power-sources:
	$(PYTHON) scripts/power_sources.py --out signoff/aida_mvu$(GRADE_SUFFIX)_power.toml \
	  --def $(firstword $(wildcard $(BUILD)/aida_mvu/final/aida_mvu.def) $(BUILD)/aida_mvu/layout/1_floorplan.def)

signoff-aida_mvu: power-sources

# Every level of both revisions, each partition before the tops that read it: the front end beside the lane and
# then its row-mask revision, and the two tops side by side. Every run goes to its end; the target fails after the
# project's checks if a run did not end in PASS or OPEN.
# A run named in SIGNOFF_RECORD_RUNS writes its figures to runs/signoff.csv in place of comparing them, after a
# change that moved its layout.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_RUNS := aida_lane aida_fe aida_mvu aida_lane_eco aida_mvu_eco
SIGNOFF_RECORD_RUNS ?=

# A grade's configuration of each run, as signoff/aida_lane_1g2.toml and signoff/aida_lane_1g2_eco.toml
signoff_config = signoff/$(if $(filter %_eco,$(1)),$(patsubst %_eco,%$(GRADE_SUFFIX)_eco,$(1)),$(1)$(GRADE_SUFFIX)).toml

define signoff_kept
.PHONY: signoff-kept-$(1)
signoff-kept-$(1):
	$$(SIGNOFF) run $(call signoff_config,$(1)) -j $$(TOOL_THREADS) $$(if $$(filter $(1),$$(SIGNOFF_RECORD_RUNS)),--record) \
	  || echo $(1) >> $$(SIGNOFF_FAILED)
endef
$(foreach name,$(SIGNOFF_RUNS),$(eval $(call signoff_kept,$(name))))

.PHONY: signoff-lanes
signoff-lanes:
	$(MAKE) signoff-kept-aida_lane
	$(MAKE) signoff-kept-aida_lane_eco

signoff: final
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) eco power-sources
	$(MAKE) -j 2 --output-sync=target signoff-kept-aida_fe signoff-lanes
	$(MAKE) -j 2 --output-sync=target signoff-kept-aida_mvu signoff-kept-aida_mvu_eco
	$(MAKE) checks || echo checks >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: not passed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every run ended in PASS or OPEN"

# Views that chip integration takes, for each revision: the signed-off layouts' files, the top's abstract and timing
# views around each revision's partitions, and a manifest of checksums and the commit. make signoff comes first.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := base rowmask
handoff_partitions_base := $(CURDIR)/$(BUILD)
handoff_partitions_rowmask := $(CURDIR)/$(ECO_MERGE)/top

define handoff_view
$(HANDOFF)/views/$(1)/aida_mvu_$(2).lib: FORCE
	@mkdir -p $(HANDOFF)/views/$(1) && echo "handoff: top view $(1) $(2)"
	FLOW_ROOT=$(LAYOUT_FLOW_ROOT) FLOW_LEVEL=aida_mvu FLOW_BUILD=$(CURDIR)/$(BUILD)/aida_mvu \
	  FLOW_NETLIST=$(CURDIR)/$(BUILD)/aida_mvu/final/aida_mvu.v FLOW_SDC=$(CURDIR)/flow/constraints/aida_mvu$(GRADE_SUFFIX).sdc \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_ENV_EXTRA) FLOW_CORNER=$(2) FLOW_VIEW_OUT=$(CURDIR)/$(HANDOFF)/views/$(1) \
	  FLOW_PARTITION_DIR=$(handoff_partitions_$(1)) \
	  $(PNR_RUN) -log $(HANDOFF)/views/$(1)/view_$(2).log flow/lib/handoff_views.tcl > /dev/null
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,ss tt ff,$(eval $(call handoff_view,$(revision),$(corner)))))

.PHONY: handoff
handoff: final eco
	$(MAKE) -j 3 $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,ss tt ff,$(HANDOFF)/views/$(revision)/aida_mvu_$(corner).lib))
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(PYTHON) scripts/handoff.py --revision $$revision --views $(HANDOFF)/views/$$revision --out $(HANDOFF)/$$revision \
	    $(if $(GRADE),--build $(BUILD) --grade $(GRADE_SUFFIX)) || status=1; \
	done; \
	exit $$status

# The README's pictures, made small from the final layouts' pictures
.PHONY: pictures
pictures:
	convert build/aida_mvu/reports/final.png -resize 640x -colors 48 runs/layout.png
	convert build/aida_lane/reports/final.png -resize 400x -colors 48 runs/aida_lane.png
	convert build/aida_mvu/reports/channel.png -resize 640x -colors 48 runs/channel.png
	$(PYTHON) flow/scripts/clock_picture.py --def build/aida_mvu/final/aida_mvu.def \
	  --lef build/aida_lane/final/aida_lane.lef --lef build/aida_fe/final/aida_fe.lef --out build/aida_mvu/reports/clock.png
	convert build/aida_mvu/reports/clock.png -resize 800x -colors 32 runs/clock_tree.png

# What CI runs on every landing
# The layout runs to the final stage at every level, as far as each goes; check-flow then judges what it reached
.PHONY: ci-route ci-equiv-final
ci-route: synth
	-$(MAKE) -k -j 2 $(foreach level,$(LEVELS),layout-$(level)-8_final)

# Prove each routed netlist equal to its RTL
ci-equiv-final: ci-route
	@status=0; \
	for level in $(LEVELS); do \
	  if [ -f $(BUILD)/$$level/final/$$level.v ]; then \
	    $(MAKE) --no-print-directory equiv-$$level EQUIV_NETLIST=$(BUILD)/$$level/final/$$level.v || status=1; \
	  elif grep -q "^flow_$${level}$(GRADE_SUFFIX)_routed " signoff/pending 2>/dev/null; then \
	    echo "equiv: $$level has no routed netlist, open as flow_$${level}$(GRADE_SUFFIX)_routed"; \
	  else \
	    echo "equiv: $$level has no routed netlist"; status=1; \
	  fi; \
	done; \
	exit $$status

# The 1.2 GHz grade runs beside the 1.1 GHz grade at each step. Its bench runs on the same RTL and testbench at the
# grade's period, so its coverage and mutants are the 1.1 GHz grade's.
.PHONY: ci-synth ci-grade-synth ci-grade-bench ci-grade-route ci-grade-final
ci-synth: synth
	$(MAKE) --no-print-directory equiv
ci-grade-synth:
	$(MAKE) --no-print-directory GRADE=1g2 synth
	$(MAKE) --no-print-directory GRADE=1g2 equiv
ci-grade-bench:
	$(MAKE) --no-print-directory GRADE=1g2 BENCH_CHECKS=lock,design,bench bench
ci-grade-route:
	$(MAKE) --no-print-directory GRADE=1g2 ci-route
ci-grade-final:
	$(MAKE) -k -j 3 --output-sync=target --no-print-directory GRADE=1g2 ci-equiv-final early check-floorplan check-flow

ci: cases-check lint
	$(MAKE) -j 2 --output-sync=target ci-synth ci-grade-synth
	$(MAKE) -j 4 bench ci-grade-bench ci-route ci-grade-route PNR_THREADS=$(CI_THREADS)
	$(MAKE) -k -j 2 --output-sync=target ci-final ci-grade-final

.PHONY: ci-final
ci-final:
	$(MAKE) -k -j 3 --output-sync=target --no-print-directory ci-equiv-final early check-floorplan check-flow

# Threads of each layout run in CI, where four run side by side
CI_THREADS ?= 3
