# Speed grade 1.2 GHz: clk_core at 833 ps in the outline, macros, pins and clock structure of release 1.3

BUILD := build/1g2
GRADE_SUFFIX := _1g2
LAYOUT_BUILD := $(BUILD)

# The grade runs the shared stage scripts of flow/lib from a flow root of its own, in which each level's folder holds
# the grade's settings files (flow/LEVEL_1g2) and, for every other file, the 1.1 GHz grade's own (flow/LEVEL). A
# grade file that changes a setting sources the 1.1 GHz file from FLOW_BASE first, so both are inputs of the stage.
LAYOUT_FLOW_ROOT := $(CURDIR)/$(BUILD)/flow_root
LAYOUT_ENV_EXTRA := FLOW_BASE=$(CURDIR)
layout_grade_scripts = $(wildcard $(foreach file,flow/$(1)/setup.tcl $(filter flow/$(1)/%,$(layout_inputs_$(2))),\
  $(subst flow/$(1)/,flow/$(1)$(GRADE_SUFFIX)/,$(file))) $(if $(filter 1_floorplan,$(2)),flow/$(1)$(GRADE_SUFFIX)/pins.txt) \
  flow/grade$(GRADE_SUFFIX).tcl $(GRADE_HOOKS))

# The grade's hooks source the 1.1 GHz grade's
GRADE_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
export FLOW_HOOKS := $(CURDIR)/tools/pnr_hooks$(GRADE_SUFFIX).tcl

.PHONY: grade-flow-root
grade-flow-root:
	@mkdir -p $(LAYOUT_FLOW_ROOT)/flow
	@ln -sfn $(CURDIR)/flow/lib $(LAYOUT_FLOW_ROOT)/flow/lib
	@ln -sfn $(CURDIR)/flow/scripts $(LAYOUT_FLOW_ROOT)/flow/scripts
	@for level in aida_lane aida_fe aida_mvu; do \
	  mkdir -p $(LAYOUT_FLOW_ROOT)/flow/$$level; \
	  for file in flow/$$level/*; do \
	    name=$$(basename $$file); \
	    if [ -f flow/$${level}$(GRADE_SUFFIX)/$$name ]; then source=flow/$${level}$(GRADE_SUFFIX)/$$name; else source=$$file; fi; \
	    ln -sfn $(CURDIR)/$$source $(LAYOUT_FLOW_ROOT)/flow/$$level/$$name; \
	  done; \
	done
LAYOUT_ORDER := grade-flow-root

# The grade's row-mask change also buffers the ports that only the change reads
ECO_SCRIPT := flow/aida_lane$(GRADE_SUFFIX)/eco.tcl
