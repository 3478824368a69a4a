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

-include tools/synth.mk
-include tools/pnr.mk
-include flow/layout.mk
-include checks/checks.mk
-include eco/eco.mk

.PHONY: help cases cases-check lint bench synth equiv early power-sources check-floorplan signoff ci place route final FORCE
FORCE:

help:
	@echo "targets: cases cases-check lint sim bench synth synth-LEVEL equiv equiv-LEVEL place route final early check-floorplan signoff ci"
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
build/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p build/$(1)/synth
	@$$(STAMP) $$@ $$(SYNTH_SCRIPT) flow/constraints/$(1).sdc designs/$(1).json $$(files_$(1))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "synth: $(1)"
	$$(call synthesize,$(1),$$(files_$(1)),$$(blackboxes_$(1)))

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v

# Equivalence of the synthesized netlist, or another given as EQUIV_NETLIST, with the RTL
.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/synth/$(1).v
	$$(call prove_equal,$(1),$$(files_$(1)),$$(blackboxes_$(1)),$$(or $$(EQUIV_NETLIST),build/$(1)/synth/$(1).v),$$(clocks_$(1)))

# Bench on the RTL
.PHONY: bench-$(1)
bench-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only $$(BENCH_CHECKS) --out build/signoff_work/$(1)_bench

# Constraints and taps on the placed DEF, or on the netlist before placement
.PHONY: early-$(1)
early-$(1): build/$(1)/synth/$(1).v
	$$(SIGNOFF) run signoff/$(1).toml --early $$(firstword $$(wildcard build/$(1)/layout/3_place.def) build/$(1)/synth/$(1).v) \
	  --out build/signoff_work/$(1)_early

# Layout stages: placement, detailed routing, and the final database with its GDS and views
.PHONY: place-$(1) route-$(1) final-$(1)
place-$(1): layout-$(1)-place
route-$(1): layout-$(1)-7_drt
final-$(1): layout-$(1)

# Whole sign-off of the level
.PHONY: signoff-$(1)
signoff-$(1):
	$$(SIGNOFF) run signoff/$(1).toml -j $$(TOOL_THREADS)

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

# Placed design and flow settings against the floorplan and scan targets
latest_def = $(firstword $(wildcard build/$(1)/final/$(1).def build/$(1)/layout/7_drt.def build/$(1)/layout/3_place.def) build/$(1)/layout/3_place.def)
stage_of = $(if $(findstring /final/,$(1)),final,placed)
partition_lefs := build/aida_lane/final/aida_lane.lef build/aida_fe/final/aida_fe.lef

check-floorplan:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py aida_lane $(call latest_def,aida_lane) --stage $(call stage_of,$(call latest_def,aida_lane)) \
	  --floorplan build/aida_lane/layout/1_floorplan.def --settings flow/aida_lane/setup.tcl || status=1; \
	$(PYTHON) scripts/check_floorplan.py aida_fe $(call latest_def,aida_fe) --stage $(call stage_of,$(call latest_def,aida_fe)) \
	  --settings flow/aida_fe/setup.tcl || status=1; \
	$(PYTHON) scripts/check_floorplan.py aida_mvu $(call latest_def,aida_mvu) --stage $(call stage_of,$(call latest_def,aida_mvu)) \
	  --settings flow/aida_mvu/setup.tcl $(addprefix --lef ,$(partition_lefs)) || status=1; \
	bash tests/floorplan_fault.sh $(call latest_def,aida_lane) build/aida_lane/layout/1_floorplan.def || status=1; \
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
	$(PYTHON) scripts/power_sources.py --out signoff/aida_mvu_power.toml \
	  --def $(firstword $(wildcard build/aida_mvu/final/aida_mvu.def) build/aida_mvu/layout/1_floorplan.def)

signoff-aida_mvu: power-sources

# Every level in order, each partition before the top
signoff: final
	$(MAKE) signoff-aida_lane
	$(MAKE) signoff-aida_fe
	$(MAKE) signoff-aida_mvu
	$(MAKE) eco eco-signoff
	$(MAKE) checks

# What CI runs on every landing
# The layout runs to the final stage at every level, as far as each goes; check-flow then judges what it reached
.PHONY: ci-route ci-equiv-final
ci-route: synth
	-$(MAKE) -k -j 2 $(foreach level,$(LEVELS),layout-$(level)-8_final)

# Prove each routed netlist equal to its RTL
ci-equiv-final: ci-route
	@status=0; \
	for level in $(LEVELS); do \
	  if [ -f build/$$level/final/$$level.v ]; then \
	    $(MAKE) --no-print-directory equiv-$$level EQUIV_NETLIST=build/$$level/final/$$level.v || status=1; \
	  elif grep -q "^flow_$${level}_routed " signoff/pending 2>/dev/null; then \
	    echo "equiv: $$level has no routed netlist, open as flow_$${level}_routed"; \
	  else \
	    echo "equiv: $$level has no routed netlist"; status=1; \
	  fi; \
	done; \
	exit $$status

ci: cases-check lint synth equiv
	$(MAKE) -j 2 bench ci-route
	$(MAKE) -k ci-equiv-final early check-floorplan check-flow
