# Project checks beside sign-off

PYTHON ?= python3
CHECK_DIR := build/checks
CHECK_LEVELS := aida_lane aida_fe aida_mvu
CHECK_RUNS := build/signoff

# A speed grade's checks read the grade's build folder, constraints, settings, limits and sign-off runs, and write
# under build/checks/GRADE. The scripts take the folder and the suffix from the environment.
ifneq ($(GRADE),)
CHECK_DIR := build/checks/$(GRADE)
export CHECK_BUILD := $(BUILD)
export CHECK_GRADE := $(GRADE_SUFFIX)
endif

.PHONY: checks check-scan check-reset-x check-timing check-eco-paths check-slvt check-pass check-ir check-clock-slew check-drc-markers check-supply-pins check-faults

# Scan shift through every chain of a level's final netlist, as in make check-scan-aida_lane
define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): SCAN_OUT ?= $(CHECK_DIR)/scan/$(1)
check-scan-$(1):
	@rm -rf $$(SCAN_OUT) && mkdir -p $$(SCAN_OUT)
	$$(PYTHON) scripts/check_scan_shift.py prepare $(1) --out $$(SCAN_OUT) $$(if $$(SCAN_NETLIST),--netlist $$(SCAN_NETLIST)) \
	  --skip $$(CELL_MODELS)
	@set -o pipefail; \
	{ $$(call simulate,$$(SCAN_OUT)/files.f,aida_scan_tb,1,+chains=$$(SCAN_OUT)/chains.hex) ; } 2>&1 | tee $$(SCAN_OUT)/sim.log; \
	echo $$$$? > $$(SCAN_OUT)/sim.status
	$$(PYTHON) scripts/check_scan_shift.py judge $(1) --out $$(SCAN_OUT)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

check-scan:
	@status=0; for level in $(CHECK_LEVELS); do $(MAKE) --no-print-directory check-scan-$$level || status=1; done; exit $$status

# Four-state run of the top's RTL from X through each reset at its minimum length
RESET_X_OUT ?= $(CHECK_DIR)/reset_x
RESET_X_ROOT ?= .
check-reset-x:
	@rm -rf $(RESET_X_OUT) && mkdir -p $(RESET_X_OUT)
	$(PYTHON) scripts/check_reset_x.py prepare --root $(RESET_X_ROOT) --out $(RESET_X_OUT)
	@for scenario in core fab pass all; do \
	  echo "reset_x: scenario $$scenario"; \
	  { $(call simulate,$(RESET_X_OUT)/files.f,aida_reset_x_tb,1,+reset=$$scenario) ; } > $(RESET_X_OUT)/$$scenario.log 2>&1; \
	  echo $$? > $(RESET_X_OUT)/$$scenario.status; \
	  grep '^reset_x:' $(RESET_X_OUT)/$$scenario.log || true; \
	done
	$(PYTHON) scripts/check_reset_x.py judge --out $(RESET_X_OUT)

# Flat timing of a level with its partitions' netlists and parasitics, in both modes
define timing_rules
.PHONY: check-timing-$(1)
check-timing-$(1):
	@status=0; \
	$$(PYTHON) scripts/check_flat_timing.py $(1) --mode func --out $(CHECK_DIR)/flat || status=1; \
	$$(PYTHON) scripts/check_flat_timing.py $(1) --mode shift --out $(CHECK_DIR)/flat || status=1; \
	exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call timing_rules,$(level))))

check-timing: check-timing-aida_mvu check-timing-rowmask

# Flat timing of the top with the lanes of the row-mask revision
.PHONY: check-timing-rowmask
check-timing-rowmask:
	@status=0; \
	for mode in func shift; do \
	  $(PYTHON) scripts/check_flat_timing.py aida_mvu --mode $$mode --lane $(BUILD)/aida_lane_eco/final/aida_lane \
	    --out $(CHECK_DIR)/flat_rowmask || status=1; \
	done; \
	exit $$status

# Write enables, partial sums, valid and mask flops of both lane revisions, with sign-off parasitics
ECO_RESERVE :=
.PHONY: check-eco-paths
check-eco-paths:
	$(PYTHON) scripts/check_eco_paths.py --out $(CHECK_DIR)/eco_paths $(ECO_RESERVE)

# SLVT share per level and over the whole unit
check-slvt:
	$(PYTHON) scripts/check_slvt_share.py

# Three clk_pass stages between every pass_in and pass_out bit
check-pass:
	$(PYTHON) scripts/check_pass_through.py

# Each level's static drop from its sign-off report against its share
check-ir:
	@status=0; \
	$(PYTHON) scripts/check_ir_split.py || status=1; \
	$(PYTHON) scripts/check_ir_split.py --rowmask || status=1; \
	exit $$status

# The partitions' supply pins in pieces that tile their stripes, each top strap landing inside one piece
check-supply-pins:
	$(PYTHON) scripts/check_supply_pins.py

# Clock-tree slew on the final layouts, where a constraint file limits it, in timing runs of two threads side by side
CLOCK_SLEW_JOBS ?= 4
check-clock-slew:
	$(PYTHON) scripts/check_clock_slew.py --out $(CHECK_DIR)/clock_slew --jobs $(CLOCK_SLEW_JOBS)

# Clock insertion delay and skew at the registers of every level, the top flat with its partitions. The partitions'
# registers stand at designed offsets from the top's (flow/aida_mvu/clock.tcl), and the trunk and delay lines are
# chains by design.
CLOCK_TREE_DESIGN = --offset u_fe=0 --offset u_lane0=-27 --offset u_lane1=-27 --offset u_lane2=0 --offset u_lane3=0 \
  --designed clock_trunk_ --designed clock_tap_ --designed clock_delay_
check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --out $(CHECK_DIR)/clock_tree $(CLOCK_TREE_DESIGN)

# The top's DRC markers of the memory rail rule, each on a kit memory macro inside a partition
DRC_MARKERS = $(CHECK_RUNS)/aida_mvu$(GRADE_SUFFIX)/drc/violations.txt
DRC_MARKERS_ECO = $(CHECK_RUNS)/aida_mvu$(GRADE_SUFFIX)_eco/drc/violations.txt
DRC_MARKERS_RUN :=
DRC_MARKERS_RUN_ECO :=
check-drc-markers:
	@status=0; \
	$(PYTHON) scripts/check_drc_markers.py --violations $(DRC_MARKERS) --top-def $(BUILD)/aida_mvu/final/aida_mvu.def \
	  --lane-def $(BUILD)/aida_lane/final/aida_lane.def --fe-def $(BUILD)/aida_fe/final/aida_fe.def $(DRC_MARKERS_RUN) || status=1; \
	echo "drc markers: row-mask revision"; \
	$(PYTHON) scripts/check_drc_markers.py --violations $(DRC_MARKERS_ECO) --top-def $(BUILD)/aida_mvu/final/aida_mvu.def \
	  --lane-def $(BUILD)/aida_lane_eco/final/aida_lane.def --fe-def $(BUILD)/aida_fe/final/aida_fe.def $(DRC_MARKERS_RUN_ECO) \
	  || status=1; \
	exit $$status

# The row-mask revision's top: the base top's layout, unchanged
.PHONY: check-eco-top
check-eco-top:
	bash tests/eco_top_check.sh $(BUILD)/aida_mvu/final/aida_mvu.def $(BUILD)/aida_mvu_eco/final/aida_mvu.def

# Every check above, each run to its end
checks:
	@status=0; \
	for target in check-scan check-reset-x check-timing check-eco-paths check-slvt check-pass check-ir check-clock-slew check-clock-tree check-drc-markers check-supply-pins check-eco-top; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Each check seen to fail on a planted fault
PASS_FAULT_NETLIST = $(firstword $(wildcard $(BUILD)/aida_mvu/final/aida_mvu.v) $(BUILD)/aida_mvu/synth/aida_mvu.v)
check-faults:
	@status=0; \
	for test in scan_shift reset_x flat_timing eco_paths slvt_share ir_split clock_slew clock_tree supply_pins; do \
	  echo "== $$test"; \
	  MAKE="$(MAKE)" bash tests/$${test}_fault.sh || status=1; \
	done; \
	echo "== drc_markers"; \
	bash tests/drc_markers_fault.sh $(DRC_MARKERS) $(BUILD)/aida_mvu/final/aida_mvu.def $(BUILD)/aida_lane/final/aida_lane.def \
	  $(BUILD)/aida_fe/final/aida_fe.def || status=1; \
	echo "== pass_through"; \
	bash tests/pass_through_fault.sh $(PASS_FAULT_NETLIST) || status=1; \
	exit $$status

# Figures of a speed grade
ifneq ($(GRADE),)

# The grade keeps the row-mask reserve of 25 ps on the endpoints that the change loads, and its partial sums need
# only close, since the change leaves their data path alone
ECO_RESERVE := --reserve 25

# The grade builds the clock stage of release 1.3, so its designed offsets are release 1.3's
CLOCK_TREE_DESIGN := --offset u_fe=0 --offset u_lane0=-27 --offset u_lane1=-27 --offset u_lane2=0 --offset u_lane3=0 \
  --designed clock_trunk_ --designed clock_tap_ --designed clock_delay_

# The grade's build folder moves with BUILD, so the markers must come from a run of that build's top
DRC_MARKERS_RUN := --report $(CHECK_RUNS)/aida_mvu$(GRADE_SUFFIX)/report.json
DRC_MARKERS_RUN_ECO := --report $(CHECK_RUNS)/aida_mvu$(GRADE_SUFFIX)_eco/report.json
endif

# Every stage input of the 1.1 GHz grade, held to its release while the 1.2 GHz grade builds from settings of its own
GRADE_BASE_RELEASE ?= 1195e63
GRADE_BASE_INPUTS := flow/lib flow/scripts flow/aida_lane flow/aida_fe flow/aida_mvu \
  $(foreach level,aida_lane aida_fe aida_mvu,flow/constraints/$(level).sdc flow/constraints/$(level)_shift.sdc) \
  tools/synth.tcl tools/synth.mk tools/pnr_hooks.tcl tools/eco.mk eco/rowmask.patch eco/rowmask_bench.patch rtl \
  $(foreach name,aida_lane aida_fe aida_mvu aida_lane_eco aida_mvu_eco,designs/$(name).json signoff/$(name).toml)
.PHONY: check-grade-inputs
check-grade-inputs:
	@bash tests/grade_inputs_check.sh $(GRADE_BASE_RELEASE) $(GRADE_BASE_INPUTS)
