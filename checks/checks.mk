# Project checks beside sign-off

CHECK_DIR := build/checks
CHECK_LEVELS := aida_lane aida_fe aida_mvu

.PHONY: checks check-scan check-reset-x check-timing check-slvt check-pass check-ir check-clock-slew check-faults

# Scan shift through every chain of a level's final netlist, as in make check-scan-aida_lane
define scan_rules
.PHONY: check-scan-$(1)
check-scan-$(1): SCAN_OUT ?= $(CHECK_DIR)/scan/$(1)
check-scan-$(1):
	@rm -rf $$(SCAN_OUT) && mkdir -p $$(SCAN_OUT)
	$(PYTHON) scripts/check_scan_shift.py prepare $(1) --out $$(SCAN_OUT) $$(if $$(SCAN_NETLIST),--netlist $$(SCAN_NETLIST)) \
	  --skip $$(CELL_MODELS)
	@set -o pipefail; \
	{ $$(call simulate,$$(SCAN_OUT)/files.f,aida_scan_tb,1,+chains=$$(SCAN_OUT)/chains.hex) ; } 2>&1 | tee $$(SCAN_OUT)/sim.log; \
	echo $$$$? > $$(SCAN_OUT)/sim.status
	$(PYTHON) scripts/check_scan_shift.py judge $(1) --out $$(SCAN_OUT)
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
