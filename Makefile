# imd_engine build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/imd_engine.toml

.PHONY: help cases model-test function kept-constants ci signoff

include flow/flow.mk
include eco/eco.mk
include flow/views.mk

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   self-tests of the reference model"
	@echo "make function     sign-off groups lock, design, bench, coverage and mutants"
	@echo "make synth ... place, repair   flow stages into build/flow"
	@echo "make kept-constants  tie cells and block-class tag in the synthesized netlist"
	@echo "make flow-check   floorplan, pin, layer and scan targets on the placed database"
	@echo "make flow-early   signoff --early on the placed database"
	@echo "make ci           what CI runs on every landing"
	@echo "make eco-rtl ECO=\"1 2\"    patched copy of the sources under build/eco"
	@echo "make eco-function ECO=...  model tests, design and bench on the patched copy"
	@echo "make eco-base-bench ECO=...  patched bench and cases on the base RTL, which must fail"

# reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# sign-off of the sources alone
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# kept rounding constants after synthesis
kept-constants: synth
	$(PYTHON) scripts/check_kept_constants.py --netlist build/flow/results/1_synth.v --package rtl/imd_pkg.sv

# The function checks run beside the flow, and their log follows the flow's.
ci: model-test
	@mkdir -p build
	@{ $(MAKE) --no-print-directory function > build/ci-function.log 2>&1; echo $$? > build/ci-function.status; } & \
	flow_status=0; $(MAKE) --no-print-directory kept-constants flow-check flow-early || flow_status=$$?; \
	wait; cat build/ci-function.log; \
	function_status=$$(cat build/ci-function.status); \
	echo "ci: function checks exit $$function_status, flow exit $$flow_status"; \
	test "$$function_status" = 0 && test "$$flow_status" = 0

# gate-level scan shift and four-state reset
.PHONY: scan-sim reset-sim
scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist build/flow/results/6_final.v --chains build/flow/reports/scan_chains.json --out build/scan_sim

reset-sim: synth
	scripts/reset_sim_4state.sh --netlist build/flow/results/1_synth.v --out build/reset_sim

# floorplan, spare-cell, clock-tree and idle-power measurements
.PHONY: check-utilization check-spares check-clock-tree check-idle-power
MEASURE_ODB ?= build/flow/results/6_final.odb
MEASURE_SPEF ?=
check-utilization:
	$(PYTHON) scripts/check_utilization_outline.py --odb $(MEASURE_ODB) --out build/measure/utilization_outline.rpt

check-spares:
	$(PYTHON) scripts/check_spares.py --odb $(MEASURE_ODB) --out build/measure/spares.rpt

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --odb $(MEASURE_ODB) $(if $(MEASURE_SPEF),--spef $(MEASURE_SPEF)) --out build/measure/clock_tree

check-idle-power:
	$(PYTHON) scripts/check_idle_power.py --odb $(MEASURE_ODB) $(if $(MEASURE_SPEF),--spef $(MEASURE_SPEF)) --out build/measure/idle_power

# Full sign-off
# Rebuilds the layout to GDS, runs every sign-off group, then the project's own checks on the
# final database with the slow corner's extracted parasitics. Every check runs, and the target
# fails if any of them does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
PROJECT_CHECKS = scan-sim reset-sim check-utilization check-spares check-clock-tree check-idle-power
SIGNOFF_FLAGS ?=
signoff: gds
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	spef=$$(ls build/signoff/imd_engine/parasitics/*ss*.spef 2>/dev/null | head -1); \
	echo "signoff: project checks with parasitics $${spef:-estimated from placement}"; \
	for check in $(PROJECT_CHECKS); do \
		if $(MAKE) --no-print-directory $$check MEASURE_SPEF=$$spef > build/signoff/$$check.log 2>&1; then \
			echo "signoff: $$check passed: $$(tail -1 build/signoff/$$check.log)"; \
		else \
			verdict=$$(grep -E '(PASS|FAIL)' build/signoff/$$check.log | tail -1); \
			echo "signoff: $$check FAILED: $${verdict:-$$(tail -1 build/signoff/$$check.log)}"; status=1; \
		fi; \
	done; \
	exit $$status
