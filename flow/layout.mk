# Layout rules

ifndef PNR_RUN
include $(CURDIR)/tools/pnr.mk
endif

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMP = $(PYTHON) flow/scripts/stamp.py
LAYOUT_BUILD ?= build

# Flow root of the stage scripts and level settings, and what a speed grade adds to each stage's inputs
LAYOUT_FLOW_ROOT ?= $(CURDIR)
layout_grade_scripts ?=

LAYOUT_LEVELS = aida_lane aida_fe aida_mvu
# Levels that the top reads as blocks, and so need timing views
LAYOUT_PARTITIONS = aida_lane aida_fe
LAYOUT_STAGES = 1_floorplan 2_scan 3_place 4_cts 5_repair 6_grt 7_drt 8_final
LAYOUT_CORNERS = ss tt ff

# Stage scripts in flow/lib
layout_script_1_floorplan = floorplan
layout_script_2_scan = scan_swap
layout_script_3_place = place
layout_script_4_cts = cts
layout_script_5_repair = repair
layout_script_6_grt = global_route
layout_script_7_drt = detail_route
layout_script_8_final = final

# Constraints, with a bring-up file in build/ until the level's own exists
layout_sdc = $(firstword $(wildcard flow/constraints/$(1)$(GRADE_SUFFIX).sdc) build/pnr_work/$(1).sdc)

# Scripts whose content each stage depends on
layout_inputs_1_floorplan = flow/lib/floorplan.tcl flow/lib/ports.tcl flow/lib/grid_partition.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl flow/$(1)/tracks.tcl
layout_inputs_2_scan = flow/lib/scan_swap.tcl flow/lib/scan.tcl
layout_inputs_3_place = flow/lib/place.tcl flow/lib/scan.tcl flow/lib/stand.tcl flow/$(1)/place.tcl
layout_inputs_4_cts = flow/lib/cts.tcl flow/lib/clock_align.tcl flow/$(1)/clock.tcl flow/$(1)/trunk.tcl
layout_inputs_5_repair = flow/lib/repair.tcl
layout_inputs_6_grt = flow/lib/global_route.tcl
layout_inputs_7_drt = flow/lib/detail_route.tcl
layout_inputs_8_final = flow/lib/final.tcl
layout_inputs_view = flow/lib/views.tcl
layout_scripts = $(wildcard flow/lib/common.tcl flow/$(1)/setup.tcl $(FLOW_HOOKS) $(layout_inputs_$(2))) $(call layout_grade_scripts,$(1),$(2))

# The front end aligns its lane ports with the lane's own pins
layout_views_aida_fe = $(LAYOUT_BUILD)/aida_lane/layout/1_floorplan.ports

$(LAYOUT_BUILD)/aida_lane/layout/1_floorplan.ports: $(LAYOUT_BUILD)/aida_lane/layout/1_floorplan.odb FORCE
	@$(PYTHON) flow/scripts/lane_ports.py --def $(LAYOUT_BUILD)/aida_lane/layout/1_floorplan.def --out $@

# The top's GDS takes in the partitions' own
layout_gds_blocks_aida_mvu = $(foreach block,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(block)/final/$(block).gds)

# Partition views that the top floorplan reads, with the partitions' inner clock latency
layout_views_aida_mvu = $(foreach block,aida_lane aida_fe,$(LAYOUT_BUILD)/$(block)/final/$(block).lef \
  $(LAYOUT_BUILD)/$(block)/final/$(block)_latency.txt \
  $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_BUILD)/$(block)/final/$(block)_$(corner).lib))
layout_timing_views_aida_mvu = $(layout_views_aida_mvu)

layout_env = FLOW_ROOT=$(LAYOUT_FLOW_ROOT) FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/$(LAYOUT_BUILD)/$(1) \
  FLOW_NETLIST=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/synth/$(1).v FLOW_SDC=$(CURDIR)/$(call layout_sdc,$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_ENV_EXTRA)

layout_run = @mkdir -p $(LAYOUT_BUILD)/$(1)/logs && echo "layout: $(1) $(2)" && \
  $(call layout_env,$(1)) $(PNR_RUN) -log $(LAYOUT_BUILD)/$(1)/logs/$(2).log flow/lib/$(layout_script_$(2)).tcl \
  $(if $(and $(filter 4_cts,$(2)),$(wildcard flow/$(1)/trunk.tcl)),&& echo "layout: $(1) clock alignment" && \
  $(call layout_env,$(1)) $(PNR_RUN) -log $(LAYOUT_BUILD)/$(1)/logs/4_cts_align.log flow/lib/clock_align.tcl)

.PHONY: FORCE layout layout-place layout-route
FORCE:

define layout_level
$(LAYOUT_BUILD)/$(1)/stamps/1_floorplan.key: $(LAYOUT_BUILD)/$(1)/synth/$(1).v $(layout_views_$(1)) FORCE $(LAYOUT_ORDER)
	@$(STAMP) $$@ $(LAYOUT_BUILD)/$(1)/synth/$(1).v $(call layout_sdc,$(1)) $(layout_views_$(1)) $(call layout_scripts,$(1),1_floorplan)

$(LAYOUT_BUILD)/$(1)/layout/1_floorplan.odb: $(LAYOUT_BUILD)/$(1)/stamps/1_floorplan.key
	$(call layout_run,$(1),1_floorplan)

$(LAYOUT_BUILD)/$(1)/final/$(1).def $(LAYOUT_BUILD)/$(1)/final/$(1).v: $(LAYOUT_BUILD)/$(1)/layout/8_final.odb
	@test -f $$@

$(LAYOUT_BUILD)/$(1)/final/$(1).lef $(LAYOUT_BUILD)/$(1)/final/$(1)_latency.txt: $(LAYOUT_BUILD)/$(1)/final/$(1)_ss.lib
	@test -f $$@

$(LAYOUT_BUILD)/$(1)/final/$(1).gds: $(LAYOUT_BUILD)/$(1)/final/$(1).def $(layout_gds_blocks_$(1))
	$(PYTHON) flow/scripts/merge_gds.py --level $(1) --platform $(PLATFORM_DIR) --def $$< --out $$@

$(LAYOUT_BUILD)/$(1)/reports/final.png: $(LAYOUT_BUILD)/$(1)/final/$(1).def
	$(PYTHON) flow/scripts/picture.py --openroad $(OPENROAD) --platform $(PLATFORM_DIR) --level $(1) --def $$< --out $$@ \
	  $(if $(filter aida_mvu,$(1)),--detail $(LAYOUT_BUILD)/$(1)/reports/channel.png)

$(LAYOUT_BUILD)/$(1)/reports/placed.png: $(LAYOUT_BUILD)/$(1)/layout/3_place.odb
	$(PYTHON) flow/scripts/picture.py --openroad $(OPENROAD) --platform $(PLATFORM_DIR) --level $(1) --def $(LAYOUT_BUILD)/$(1)/layout/3_place.def --out $$@

# Summarize whatever stages exist, after the stages that a target asks for
layout_summary_$(1) = @mkdir -p $(LAYOUT_BUILD)/$(1)/reports && \
  $(PYTHON) flow/scripts/summary.py --level $(1) --reports $(LAYOUT_BUILD)/$(1)/reports --out $(LAYOUT_BUILD)/$(1)/reports/summary.txt

.PHONY: layout-$(1) layout-$(1)-place layout-$(1)-route layout-$(1)-summary
layout-$(1): $(LAYOUT_BUILD)/$(1)/final/$(1).gds $(LAYOUT_BUILD)/$(1)/reports/final.png \
  $(if $(filter $(1),$(LAYOUT_PARTITIONS)),$(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_BUILD)/$(1)/final/$(1)_$(corner).lib))
	$$(layout_summary_$(1))
layout-$(1)-place: $(LAYOUT_BUILD)/$(1)/layout/3_place.odb $(LAYOUT_BUILD)/$(1)/reports/placed.png
	$$(layout_summary_$(1))
layout-$(1)-route: $(LAYOUT_BUILD)/$(1)/layout/6_grt.odb
	$$(layout_summary_$(1))
layout-$(1)-summary:
	$$(layout_summary_$(1))
$(foreach stage,$(LAYOUT_STAGES),
.PHONY: layout-$(1)-$(stage)
layout-$(1)-$(stage): $(LAYOUT_BUILD)/$(1)/layout/$(stage).odb
	$$(layout_summary_$(1)))
endef

# Each later stage reads the one before it, and the top's stages time its paths through the partitions' views too
define layout_stage
$(LAYOUT_BUILD)/$(1)/stamps/$(3).key: $(LAYOUT_BUILD)/$(1)/layout/$(2).odb $(layout_timing_views_$(1)) FORCE $(LAYOUT_ORDER)
	@$(STAMP) $$@ $(LAYOUT_BUILD)/$(1)/layout/$(2).odb $(call layout_sdc,$(1)) $(layout_timing_views_$(1)) \
	  $(call layout_scripts,$(1),$(3))

$(LAYOUT_BUILD)/$(1)/layout/$(3).odb: $(LAYOUT_BUILD)/$(1)/stamps/$(3).key
	$(call layout_run,$(1),$(3))
endef

# Timing views of a partition, one corner a session, from the final stage or from an earlier one for a first top floorplan
LAYOUT_VIEW_STAGE ?= 8_final

define layout_view
$(LAYOUT_BUILD)/$(1)/stamps/view_$(2).key: $(LAYOUT_BUILD)/$(1)/layout/$(LAYOUT_VIEW_STAGE).odb FORCE $(LAYOUT_ORDER)
	@$(STAMP) $$@ $(LAYOUT_BUILD)/$(1)/layout/$(LAYOUT_VIEW_STAGE).odb $(call layout_sdc,$(1)) $(call layout_scripts,$(1),view)

$(LAYOUT_BUILD)/$(1)/final/$(1)_$(2).lib: $(LAYOUT_BUILD)/$(1)/stamps/view_$(2).key
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs && echo "layout: $(1) view $(2)"
	$(call layout_env,$(1)) FLOW_CORNER=$(2) FLOW_VIEW_STAGE=$(LAYOUT_VIEW_STAGE) $(PNR_RUN) -log $(LAYOUT_BUILD)/$(1)/logs/view_$(2).log flow/lib/views.tcl
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach index,2 3 4 5 6 7 8,\
  $(eval $(call layout_stage,$(level),$(word $(shell expr $(index) - 1),$(LAYOUT_STAGES)),$(word $(index),$(LAYOUT_STAGES))))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call layout_view,$(level),$(corner)))))

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
layout-place: $(foreach level,$(LAYOUT_LEVELS),layout-$(level)-place)
layout-route: $(foreach level,$(LAYOUT_LEVELS),layout-$(level)-route)
