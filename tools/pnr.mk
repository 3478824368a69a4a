# Layout tool

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Commands of the tool's own, sourced by the flow where a stage allows a hook
export FLOW_HOOKS ?= $(CURDIR)/tools/pnr_hooks.tcl

# Picture and DEF reading by the open tool
OPENROAD ?= openroad
