# imd_engine physical flow

# Each stage runs in a make of its own, so that the ORFS settings in
# flow/config.mk are exported only to the flow's recipes.
FLOW_BUILD ?= build/flow
PYTHON ?= python3
export FLOW_BUILD
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_STAGE_TARGETS = synth floorplan macros pins scan pdn place repair cts grt drt route-repair route-eco final gds

.PHONY: $(FLOW_STAGE_TARGETS) flow power-sources flow-picture flow-check flow-early flow-image flow-clean

synth:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/1_synth.odb
floorplan:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/2_1_floorplan.odb
macros:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/2_2_macros.odb
pins:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/2_3_pins.odb
scan:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/2_4_scan.odb
pdn:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/2_5_pdn.odb
place:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/3_1_place.odb
repair:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/3_2_repair.odb
cts:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/4_cts.odb
grt:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/5_1_grt.odb
drt:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/5_2_route.odb
route-repair:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/5_3_route_repair.odb
route-eco:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/5_4_route_eco.odb
final:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/6_final.odb
gds:
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_RESULTS)/6_final.gds

flow: gds

flow-check: place power-sources
	python3 scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_1_place.odb --config flow/config.mk --reports $(FLOW_REPORTS)

# Regenerate the supply feed points and compare them with the committed copy
power-sources: pdn
	FLOW_INPUT=$(FLOW_RESULTS)/2_5_pdn.odb FLOW_OUTPUT=$(FLOW_REPORTS)/power_sources.toml \
		openroad -no_init -no_splash -exit flow/power_sources.tcl > $(FLOW_BUILD)/logs/power_sources.log 2>&1
	diff -u signoff/imd_engine.power.toml $(FLOW_REPORTS)/power_sources.toml
	@echo "flow: signoff/imd_engine.power.toml matches the power grid"

flow-early: place
	signoff run signoff/imd_engine.toml --early $(FLOW_RESULTS)/3_1_place.odb --out $(FLOW_BUILD)/early

flow-image: place
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $(FLOW_REPORTS)/imd_engine_placed.png

# Picture of the routed GDS
flow-picture: gds
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp $(FLOW_REPORTS)/imd_engine_routed.png

flow-clean:
	rm -rf $(FLOW_BUILD)

ifdef FLOW_INNER
include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export FLOW_REPORTS
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS_DIR = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK)
OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)

# Write a stage's input checksum, touching the file only when the sum changes
# $(1) stage, $(2) files, $(3) settings, $(4) prerequisites to build first
# A $ in the settings (the $$ in ROUTE_REPAIR_REROUTE_CELLS) is doubled, so that the recipe writes
# it as it stands; undoubled, make read $_ in it as its environment's _, which is the path of
# whatever started make, and a stage ran again when make was started through another command.
define checksum
$(FLOW_BUILD)/sums/$(1).sha256: FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's/ .*//'; echo '$(subst $$,$$$$,$(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# Run one Tcl stage with a log and a wall-clock time
# $(1) stage, $(2) script, $(3) input database, $(4) output database
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_REPORTS)
	@echo "flow: $(1) started"
	@rm -f $(4) $(basename $(4)).failed.odb
	@start=$$(date +%s); \
	FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) $(OPENROAD_RUN) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds" >> $(FLOW_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "flow: $(1) failed after $$seconds s"; \
		if [ -f $(4) ]; then mv $(4) $(basename $(4)).failed.odb; echo "flow: kept $(basename $(4)).failed.odb"; fi; exit 1; fi; \
	echo "flow: $(1) done in $$seconds s"
endef

.PHONY: FORCE
FORCE:

# Copy the SRAM Liberty without its pin slew limit
$(FLOW_BUILD)/sram/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# Synthesis
SYNTH_SETTINGS = $(VERILOG_FILES) $(SYNTH_HIERARCHICAL) $(ABC_AREA) $(ADDER_MAP_FILE) $(SYNTH_ARGS) $(ABC_CLOCK_PERIOD_IN_PS) $(SYNTH_HDL_FRONTEND)
# The constraints stay out of the sum, since ABC_CLOCK_PERIOD_IN_PS sets synthesis's only timing input.
$(eval $(call checksum,synth,$(VERILOG_FILES) $(SRAM_LIBS) flow/synth.tcl,$(SYNTH_SETTINGS),| $(SRAM_LIBS)))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_BUILD)/sums/synth.sha256
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_RESULTS) $(FLOW_REPORTS)
	@echo "flow: synth started"
	@start=$$(date +%s); \
	$(ORFS) clean_synth > $(FLOW_BUILD)/logs/synth.log 2>&1; \
	$(ORFS) synth >> $(FLOW_BUILD)/logs/synth.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "synth $$seconds" >> $(FLOW_BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(FLOW_BUILD)/logs/synth.log; echo "flow: synth failed after $$seconds s"; exit 1; fi; \
	echo "flow: synth done in $$seconds s"
	cp $(ORFS_RESULTS_DIR)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS_DIR)/1_synth.odb $@

# Floorplan
FLOOR_SETTINGS = $(FLOOR_CELL_AREA) $(FLOOR_UTILIZATION) $(FLOOR_ASPECT) $(FLOOR_CHANNEL) $(FLOOR_EDGE_CHANNEL) $(FLOOR_MACRO_PITCH) $(FLOOR_MACRO_TOP_OFFSET)
$(eval $(call checksum,floorplan,$(FLOW_RESULTS)/1_synth.odb flow/load.tcl flow/floorplan.tcl,$(FLOOR_SETTINGS),| $(FLOW_RESULTS)/1_synth.odb))
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_BUILD)/sums/floorplan.sha256
	$(call run_stage,floorplan,flow/floorplan.tcl,$(FLOW_RESULTS)/1_synth.odb,$@)

# Macro placement
$(eval $(call checksum,macros,$(FLOW_RESULTS)/2_1_floorplan.odb flow/load.tcl flow/macros.tcl,$(FLOOR_SETTINGS) $(FLOOR_SRAM_EDGE_GAP) $(FLOOR_SRAM_PIN_BAND),| $(FLOW_RESULTS)/2_1_floorplan.odb))
$(FLOW_RESULTS)/2_2_macros.odb: $(FLOW_BUILD)/sums/macros.sha256
	$(call run_stage,macros,flow/macros.tcl,$(FLOW_RESULTS)/2_1_floorplan.odb,$@)

# Pins
$(eval $(call checksum,pins,$(FLOW_RESULTS)/2_2_macros.odb flow/load.tcl flow/pins.tcl,$(IO_PLACER_H) $(IO_PLACER_V),| $(FLOW_RESULTS)/2_2_macros.odb))
$(FLOW_RESULTS)/2_3_pins.odb: $(FLOW_BUILD)/sums/pins.sha256
	$(call run_stage,pins,flow/pins.tcl,$(FLOW_RESULTS)/2_2_macros.odb,$@)

# Scan flops
$(eval $(call checksum,scan,$(FLOW_RESULTS)/2_3_pins.odb flow/load.tcl flow/scan.tcl,,| $(FLOW_RESULTS)/2_3_pins.odb))
$(FLOW_RESULTS)/2_4_scan.odb: $(FLOW_BUILD)/sums/scan.sha256
	$(call run_stage,scan,flow/scan.tcl,$(FLOW_RESULTS)/2_3_pins.odb,$@)

# Power grid
$(eval $(call checksum,pdn,$(FLOW_RESULTS)/2_4_scan.odb flow/load.tcl flow/pdn.tcl,,| $(FLOW_RESULTS)/2_4_scan.odb))
$(FLOW_RESULTS)/2_5_pdn.odb: $(FLOW_BUILD)/sums/pdn.sha256
	$(call run_stage,pdn,flow/pdn.tcl,$(FLOW_RESULTS)/2_4_scan.odb,$@)

# Global placement
PLACE_SETTINGS = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN)
$(eval $(call checksum,place,$(FLOW_RESULTS)/2_5_pdn.odb flow/load.tcl flow/checks.tcl flow/place.tcl flow/capture.tcl flow/stitch.tcl flow/spares.tcl $(SDC_FILES),$(PLACE_SETTINGS),| $(FLOW_RESULTS)/2_5_pdn.odb))
$(FLOW_RESULTS)/3_1_place.odb: $(FLOW_BUILD)/sums/place.sha256
	$(call run_stage,place,flow/place.tcl,$(FLOW_RESULTS)/2_5_pdn.odb,$@)

# Timing repair
REPAIR_SETTINGS = $(SETUP_SLACK_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(EST_SIGNAL_CAP_SCALE)
$(eval $(call checksum,repair,$(FLOW_RESULTS)/3_1_place.odb flow/load.tcl flow/checks.tcl flow/wire_rc.tcl flow/repair.tcl $(SDC_FILES),$(REPAIR_SETTINGS),| $(FLOW_RESULTS)/3_1_place.odb))
$(FLOW_RESULTS)/3_2_repair.odb: $(FLOW_BUILD)/sums/repair.sha256
	$(call run_stage,repair,flow/repair.tcl,$(FLOW_RESULTS)/3_1_place.odb,$@)

# Clock tree
$(eval $(call checksum,cts,$(FLOW_RESULTS)/3_2_repair.odb flow/load.tcl flow/checks.tcl flow/wire_rc.tcl flow/cts.tcl flow/clone_gates.tcl flow/clock_trunk.tcl $(SDC_FILES),$(REPAIR_SETTINGS) $(HOLD_SLACK_MARGIN) $(CTS_GATE_GROUP) $(CTS_GATE_CELL) $(CTS_GATE_SPAN) $(CTS_TRUNK_FANOUTS) $(CTS_BALANCE_ROUNDS),| $(FLOW_RESULTS)/3_2_repair.odb))
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_BUILD)/sums/cts.sha256
	$(call run_stage,cts,flow/cts.tcl,$(FLOW_RESULTS)/3_2_repair.odb,$@)

# Global routing and antenna repair
$(eval $(call checksum,grt,$(FLOW_RESULTS)/4_cts.odb flow/load.tcl flow/checks.tcl flow/route_procs.tcl flow/grt.tcl $(SDC_FILES),$(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION) $(SRAM_GATE_AREA) $(GRT_CONGESTION_ITERATIONS) $(GRT_ALLOW_CONGESTION) $(GRT_ANTENNA_DIODES),| $(FLOW_RESULTS)/4_cts.odb))
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_BUILD)/sums/grt.sha256
	$(call run_stage,grt,flow/grt.tcl,$(FLOW_RESULTS)/4_cts.odb,$@)

# Detailed routing
$(eval $(call checksum,drt,$(FLOW_RESULTS)/5_1_grt.odb flow/load.tcl flow/checks.tcl flow/drt.tcl,$(ROUTE_THREADS) $(DRT_ANTENNA_ROUNDS),| $(FLOW_RESULTS)/5_1_grt.odb))
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_BUILD)/sums/drt.sha256
	$(call run_stage,drt,flow/drt.tcl,$(FLOW_RESULTS)/5_1_grt.odb,$@)

# Repair with extracted parasitics on the routed database
$(eval $(call checksum,route_repair,$(FLOW_RESULTS)/5_2_route.odb flow/load.tcl flow/checks.tcl flow/route_procs.tcl flow/route_repair.tcl flow/route_extract.tcl flow/cut_resistance.tcl $(ROUTE_RCX_SLOW) $(ROUTE_RCX_FAST) $(ROUTE_CUT_LEF) $(SDC_FILES),$(ROUTE_REPAIR) $(ROUTE_THREADS) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SETUP_SKIP) $(ROUTE_HOLD_MARGIN) $(ROUTE_REPAIR_ANTENNA_ROUNDS) $(ROUTE_REPAIR_ANTENNA_MARGIN) $(ROUTE_REPAIR_REROUTE_CELLS) $(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION),| $(FLOW_RESULTS)/5_2_route.odb))
$(FLOW_RESULTS)/5_3_route_repair.odb: $(FLOW_BUILD)/sums/route_repair.sha256
	$(call run_stage,route_repair,flow/route_repair.tcl,$(FLOW_RESULTS)/5_2_route.odb,$@)

# Last repair round on the routed database, after the antenna rounds, in a session of its own
$(eval $(call checksum,route_eco,$(FLOW_RESULTS)/5_3_route_repair.odb flow/load.tcl flow/checks.tcl flow/route_procs.tcl flow/split_far_loads.tcl flow/route_eco.tcl flow/route_extract.tcl flow/cut_resistance.tcl $(ROUTE_RCX_SLOW) $(ROUTE_RCX_FAST) $(ROUTE_CUT_LEF) $(SDC_FILES),$(ROUTE_ECO) $(ROUTE_ECO_DESIGN) $(ROUTE_THREADS) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_ECO_SETUP_SKIP) $(ROUTE_HOLD_MARGIN) $(ROUTE_ECO_ANTENNA_ROUNDS) $(ROUTE_ECO_SPLIT_BUFFER) $(ROUTE_REPAIR_ANTENNA_MARGIN) $(ROUTE_REPAIR_REROUTE_CELLS) $(GRT_LAYER_ADJUSTMENTS) $(GRT_MACRO_EXTENSION),| $(FLOW_RESULTS)/5_3_route_repair.odb))
$(FLOW_RESULTS)/5_4_route_eco.odb: $(FLOW_BUILD)/sums/route_eco.sha256
	$(call run_stage,route_eco,flow/route_eco.tcl,$(FLOW_RESULTS)/5_3_route_repair.odb,$@)

# Fill and final views
$(eval $(call checksum,final,$(FLOW_RESULTS)/5_4_route_eco.odb flow/load.tcl flow/checks.tcl flow/final.tcl,$(FILL_CELLS),| $(FLOW_RESULTS)/5_4_route_eco.odb))
$(FLOW_RESULTS)/6_final.odb: $(FLOW_BUILD)/sums/final.sha256
	$(call run_stage,final,flow/final.tcl,$(FLOW_RESULTS)/5_4_route_eco.odb,$@)

# SRAM LEF copies with the gate area of each input
# Sign-off compares the layout's SRAMs with these.
$(FLOW_BUILD)/sram/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_lef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/sram_lef.py $< $@ $(SRAM_GATE_AREA)

# GDS
# The KLayout technology finds the LEFs from the DEF's folder, so it is written beside the DEF.
SRAM_LEF_COPIES = $(foreach name,$(SRAM_NAMES),$(FLOW_BUILD)/sram/$(name).lef)
SRAM_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
$(eval $(call checksum,gds,$(FLOW_RESULTS)/6_final.odb $(FLOW_HOME)/util/def2stream.py $(KLAYOUT_TECH_FILE),$(GDS_FILES) $(SRAM_GDS),| $(FLOW_RESULTS)/6_final.odb $(SRAM_LEF_COPIES)))
$(FLOW_RESULTS)/6_final.gds: $(FLOW_BUILD)/sums/gds.sha256
	$(call stream_gds,$(FLOW_RESULTS),$(FLOW_BUILD)/logs/gds.log,gds,$(FLOW_BUILD)/logs/times.txt)

# Stream 6_final.def of a folder to 6_final.gds in that folder
# $(1) folder, $(2) log, $(3) name in messages, $(4) times file
define stream_gds
	@echo "flow: $(3) started"
	@mkdir -p $(dir $(2))
	@cp $(TECH_LEF) $(1)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
		--output $(1)/klayout.lyt --lef-files $(1)/klayout_tech.lef $(SC_LEF) $(SRAM_LEF_COPIES) \
		--reference-dir $(1) > $(2) 2>&1
	@start=$$(date +%s); \
	cd $(1) && klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=6_final.def -rd in_files="$(GDS_FILES) $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(abspath $(2)) 2>&1; status=$$?; \
	cd - > /dev/null; seconds=$$(( $$(date +%s) - start )); echo "$(3) $$seconds" >> $(4); \
	if [ $$status -ne 0 ] || grep -q -i "error" $(2); then tail -20 $(2); echo "flow: $(3) failed"; rm -f $(1)/6_final.gds; exit 1; fi; \
	echo "flow: $(3) done in $$seconds s"
endef

# GDS of another folder's 6_final.def, such as a respin's
.PHONY: stream-gds
stream-gds: $(SRAM_LEF_COPIES)
	@test -n "$(STREAM_DIR)" && test -f $(STREAM_DIR)/6_final.def || { echo "stream-gds: no 6_final.def in STREAM_DIR '$(STREAM_DIR)'"; exit 1; }
	$(call stream_gds,$(STREAM_DIR),$(STREAM_DIR)/gds.log,stream-gds,$(STREAM_DIR)/times.txt)

# Layout picture
$(FLOW_REPORTS)/imd_engine_placed.png: $(FLOW_RESULTS)/3_1_place.odb flow/image.tcl flow/image.py
	FLOW_INPUT=$< FLOW_OUTPUT=$(FLOW_REPORTS)/imd_engine_placed.def $(OPENROAD_RUN) flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(FLOW_REPORTS)/imd_engine_placed.def $@
endif
