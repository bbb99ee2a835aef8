# Bosham-PPU build and test

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/bosham_ppu.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/backend.mk

.PHONY: help ci check-resets bench unit model lane-test scheduler-test periphery-test tree-test signoff-ci early signoff

help:
	@echo "make ci          the test command that CI runs (sign-off function checks, unit tests, flow to global placement)"
	@echo "make bench       the top-level testbench, every run"
	@echo "make unit        model self-test and the unit benches of the lane, scheduler, periphery and tree"
	@echo "make flow-place  synthesis, floorplan, scan swap, power grid and global placement"
	@echo "make flow-timing placed timing in both modes at SS and FF"
	@echo "make early       sign-off's early check on the placed database"
	@echo "make signoff     the flow to GDS, the floorplan and clock checks and the whole sign-off run"

# Reset pins reach only their synchronizers
check-resets:
	yosys -q -s scripts/check_resets.ys
	@echo "check-resets: rst_n and prst_n each feed one synchronizer stage and no asynchronous reset"

# Top-level testbench
bench:
	tb/run_bench.sh

# Reference model and unit benches
model:
	python3 model/ppu_model.py
	python3 model/gen_cases.py --check

lane-test:
	tests/lane/run.sh

scheduler-test:
	tests/scheduler/run.sh

periphery-test:
	tests/periphery/run.sh

tree-test:
	tests/tree/run.sh

unit: model lane-test scheduler-test periphery-test tree-test

# Sign-off function and lock checks
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# Constraints and taps on the placed database
early: $(FLOW_RUN_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RUN_DIR)/3_1_global_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Whole sign-off from the routed layout
# flow-final also checks the clock insertion delay on the final database.
signoff: check-resets flow-final
	FLOW_STAGE=6_final $(FLOW_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan_final.log
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Continuous integration
ci: check-resets signoff-ci unit flow-place early
