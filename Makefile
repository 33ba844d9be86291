# imd_engine build and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/imd_engine.toml

.PHONY: help cases model-test function kept-constants ci

include flow/flow.mk

help:
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make model-test   self-tests of the reference model"
	@echo "make function     sign-off groups lock, design, bench, coverage and mutants"
	@echo "make synth ... place, repair   flow stages into build/flow"
	@echo "make kept-constants  tie cells and block-class tag in the synthesized netlist"
	@echo "make flow-check   floorplan, pin, layer and scan targets on the placed database"
	@echo "make flow-early   signoff --early on the placed database"
	@echo "make ci           what CI runs on every landing"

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
