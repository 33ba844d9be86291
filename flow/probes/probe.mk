# Probes on the flow's databases, outside the stages and CI

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

FLOW_BUILD ?= build/flow
export FLOW_REPORTS = $(FLOW_BUILD)/reports
PROBE_THREADS ?= 4
PROBE_CUT ?= 0
PROBE_OUT ?= $(FLOW_BUILD)/probes/strap-grt-$(PROBE_CUT)
export PROBE_CUT PROBE_OUT

.PHONY: strap-grt place-grt

# Global routing of the tree database, with or without the middle of the channel strap
strap-grt:
	@mkdir -p $(PROBE_OUT)
	@echo "probe: strap-grt with PROBE_CUT $(PROBE_CUT) on $(FLOW_BUILD)/results/4_cts.odb"
	FLOW_INPUT=$(FLOW_BUILD)/results/4_cts.odb openroad -no_init -no_splash -threads $(PROBE_THREADS) -exit \
		flow/probes/strap_grt.tcl > $(PROBE_OUT)/strap_grt.log 2>&1
	@grep -q "^probe: done" $(PROBE_OUT)/strap_grt.log || { tail -20 $(PROBE_OUT)/strap_grt.log; echo "probe: strap-grt failed"; exit 1; }
	@echo "probe: congestion report in $(PROBE_OUT)/congestion.rpt"

# Global routing of the placed database
place-grt:
	@mkdir -p $(PROBE_OUT)
	@echo "probe: place-grt on $(FLOW_BUILD)/results/3_1_place.odb"
	FLOW_INPUT=$(FLOW_BUILD)/results/3_1_place.odb openroad -no_init -no_splash -threads $(PROBE_THREADS) -exit \
		flow/probes/place_grt.tcl > $(PROBE_OUT)/place_grt.log 2>&1
	@grep -q "^probe: done" $(PROBE_OUT)/place_grt.log || { tail -20 $(PROBE_OUT)/place_grt.log; echo "probe: place-grt failed"; exit 1; }
	@grep -E "GRT-0096|GRT-0101|Total" $(PROBE_OUT)/place_grt.log | tail -12
