# Bosham-PPU build and test

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/bosham_ppu.toml
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include flow/backend.mk
include flow/eco.mk

.PHONY: help ci check-resets check-scan check-four-state bench unit model lane-test scheduler-test periphery-test tree-test signoff-ci early signoff lane-slack worst-paths handoff

help:
	@echo "make ci          the test command that CI runs (sign-off function checks, unit tests, flow to global placement)"
	@echo "make bench       the top-level testbench, every run"
	@echo "make unit        model self-test and the unit benches of the lane, scheduler, periphery and tree"
	@echo "make flow-place  synthesis, floorplan, scan swap, power grid and global placement"
	@echo "make flow-timing placed timing in both modes at SS and FF"
	@echo "make early       sign-off's early check on the placed database"
	@echo "make signoff     the flow to GDS, the floorplan and clock checks and the whole sign-off run"
	@echo "make handoff     GDS, LEF, Liberty and SDC by mode at SS and FF, netlist, SPEF, the lane slack table and"
	@echo "                 the check of the timing models against the flat layout"
	@echo "make views       copy the hand-off LEF, Liberty and SDC into views/ for a commit"
	@echo "make power-report power by unit and the ungated registers, from the workload run on the final netlist"
	@echo "make gate-activity clock gate open shares, macro clock edges against accesses and the ungated registers,"
	@echo "                 from the workload run on the RTL (GATE_ACTIVITY_FINAL=1: on the final netlist, with"
	@echo "                 the setup slack of every ungated register)"
	@echo "make eco ECO=NAME the metal-only change in eco/NAME on the release layout, into build/flow/eco_NAME"
	@echo "make eco-bench   the patched bench on the patched RTL, for every change in eco/ (or ECO=NAME)"
	@echo "make base-digest write views/base_layers.digest from the release build's final database"

# Reset pins reach only their synchronizers
check-resets:
	yosys -q -s scripts/check_resets.ys
	@echo "check-resets: rst_n and prst_n each feed one synchronizer stage and no asynchronous reset"

# Scan shift through every chain of a stage database
SCAN_STAGE ?= 6_final
check-scan:
	scripts/scan_shift.sh $(FLOW_RUN_DIR)/$(SCAN_STAGE).odb

# Outputs known after reset, on the RTL and the synthesized netlist
check-four-state: $(FLOW_RUN_DIR)/1_synth.v
	scripts/four_state.sh $(FLOW_RUN_DIR)/1_synth.v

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
# Every script runs even when one before it fails, and the target fails at the end if any did. flow-final
# also checks the clock insertion delay on the final database, and the spare report checks every spare
# cluster. SIGNOFF_RECORD=--record renews runs/signoff.csv. The metal-only rehearsal is then made on the final
# database and signed off with its own configuration.
# The sign-off run of the block and the rehearsal's layout run beside the project scripts. The rehearsal
# skips the flow-final prerequisite, which is already made, because two makes that both check the stage
# stamps of one build can race on them. Its sign-off waits for the block's, since both write
# runs/signoff.csv with --record.
SIGNOFF_RECORD ?=
SIGNOFF_ECO ?= rehearsal
SIGNOFF_ECO_CONFIG := signoff/bosham_ppu_eco.toml
SIGNOFF_SCAN_BUILD := build/dft/signoff_scan
SIGNOFF_STATUS := $(FLOW_LOGS)/signoff_status
signoff: check-resets flow-final handoff
	rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); \
	( signoff run $(SIGNOFF_CONFIG) -D run=$(FLOW_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(FLOW_LOGS)/signoff.log 2>&1 \
	    || touch $(SIGNOFF_STATUS)/signoff ) & \
	block=$$!; \
	( $(MAKE) --no-print-directory eco ECO=$(SIGNOFF_ECO) ECO_BASE_BUILD= > $(FLOW_LOGS)/signoff_eco_layout.log 2>&1 \
	    || touch $(SIGNOFF_STATUS)/eco ) & \
	layout=$$!; \
	FLOW_STAGE=3_1_global_place $(FLOW_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan_placed.log || touch "$(SIGNOFF_STATUS)/check_floorplan(placed)"; \
	FLOW_STAGE=6_final $(FLOW_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan_final.log || touch "$(SIGNOFF_STATUS)/check_floorplan(final)"; \
	SCAN_BUILD=$(SIGNOFF_SCAN_BUILD) scripts/scan_shift.sh $(FLOW_RUN_DIR)/6_final.odb || touch $(SIGNOFF_STATUS)/scan_shift; \
	scripts/four_state.sh $(FLOW_RUN_DIR)/1_synth.v $(SIGNOFF_SCAN_BUILD)/netlist.v || touch $(SIGNOFF_STATUS)/four_state; \
	$(MAKE) --no-print-directory worst-paths || touch $(SIGNOFF_STATUS)/worst_paths; \
	$(MAKE) --no-print-directory compare-model || touch $(SIGNOFF_STATUS)/compare_model; \
	$(MAKE) --no-print-directory spare-report FLOW_SPARE_STAGE=6_final || touch $(SIGNOFF_STATUS)/spare_report; \
	$(MAKE) --no-print-directory power-report || touch $(SIGNOFF_STATUS)/power_report; \
	$(MAKE) --no-print-directory gate-activity GATE_ACTIVITY_FINAL=1 || touch $(SIGNOFF_STATUS)/gate_activity; \
	wait $$block; \
	echo "make signoff: sign-off of the block"; cat $(FLOW_LOGS)/signoff.log; \
	wait $$layout; \
	echo "make signoff: metal-fix rehearsal"; cat $(FLOW_LOGS)/signoff_eco_layout.log; \
	signoff run $(SIGNOFF_ECO_CONFIG) -D eco=$(SIGNOFF_ECO) -D base=$(FLOW_RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  || touch "$(SIGNOFF_STATUS)/signoff(eco)"; \
	failed=$$(ls $(SIGNOFF_STATUS)); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:" $$failed; exit 1; fi; \
	echo "make signoff: every script passed and sign-off passed"

# Lane stage slack on the final layout
lane-slack: flow-final
	$(BACKEND_OPENROAD) scripts/lane_slack.tcl 2>&1 | tee $(FLOW_LOGS)/lane_slack.log

# Worst endpoints of each mode on the final layout
worst-paths: flow-final
	$(BACKEND_OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(FLOW_LOGS)/worst_paths.log

# Hand-off views
# Every mode and corner has sessions of its own: the standalone SDC from the mode's constraints on the final
# layout, then the late and early timing models under that SDC. make signoff checks the timing models against
# the flat layout with compare-model.
HANDOFF_DIR := $(FLOW_RUN_DIR)/handoff
VIEW_OPENROAD = VIEW_DIR=$(abspath $(HANDOFF_DIR)) $(BACKEND_OPENROAD)
handoff: flow-final lane-slack
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	$(VIEW_OPENROAD) scripts/write_abstract.tcl 2>&1 | tee $(FLOW_LOGS)/views_abstract.log
	for mode in func shift; do \
	  for corner in ss ff; do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_OPENROAD) scripts/write_sdc.tcl 2>&1 \
	      | tee $(FLOW_LOGS)/views_sdc_$${mode}_$$corner.log || exit 1; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_OPENROAD) scripts/write_views.tcl 2>&1 \
	      | tee $(FLOW_LOGS)/views_lib_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	klayout -zz -rd tech_lef=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  -rd lef=$(HANDOFF_DIR)/bosham_ppu.lef -rd image=$(FLOW_RUN_DIR)/reports/abstract.png -rd width=800 \
	  -r scripts/abstract_image.py 2>&1 | tee $(FLOW_LOGS)/views_image.log
	cp $(FLOW_RUN_DIR)/6_final.gds $(HANDOFF_DIR)/bosham_ppu.gds
	cp $(FLOW_RUN_DIR)/6_final.v $(HANDOFF_DIR)/bosham_ppu.v
	cp $(FLOW_RUN_DIR)/6_final.spef $(HANDOFF_DIR)/bosham_ppu.spef
	cp $(FLOW_RUN_DIR)/reports/lane_slack_6_final.rpt $(HANDOFF_DIR)/bosham_ppu_lane_slack.txt
	ls -l $(HANDOFF_DIR)

# Timing models against the flat layout
.PHONY: compare-model views
compare-model:
	FLOW_RUN_DIR=$(abspath $(FLOW_RUN_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
	  NUM_CORES=$(NUM_CORES) VIEW_DIR=$(abspath $(HANDOFF_DIR)) tclsh scripts/compare_model.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/compare_model.log

# Committed views
# The abstract, the timing models and the standalone SDCs of the run are copied into views/, which sign-off
# holds equal to the views that it rebuilds.
COMMITTED_VIEWS := bosham_ppu.lef $(foreach mode,func shift,$(foreach corner,ss ff,bosham_ppu_$(mode)_$(corner).lib \
  bosham_ppu_$(mode)_$(corner)_min.lib bosham_ppu_$(mode)_$(corner).sdc))
views:
	for view in $(COMMITTED_VIEWS); do \
	  cp $(HANDOFF_DIR)/$$view views/$$view || { echo "make views: run make handoff first"; exit 1; }; \
	done
	@echo "make views: copied $(words $(COMMITTED_VIEWS)) views of flow run $(FLOW_RUN) into views/"

# Continuous integration
ci: check-resets signoff-ci unit eco-bench gate-activity flow-place early

# Power by unit and the registers behind no clock gate, from the workload run on the final netlist
.PHONY: power-report
power-report: $(FLOW_RUN_DIR)/6_final.odb $(FLOW_RUN_DIR)/6_final.spef $(FLOW_RUN_DIR)/6_final.v
	mkdir -p $(FLOW_LOGS)
	scripts/workload_activity.sh $(FLOW_RUN_DIR)/6_final.v 2>&1 | tee $(FLOW_LOGS)/workload_activity.log
	$(BACKEND_OPENROAD) scripts/power_report.tcl 2>&1 | tee $(FLOW_LOGS)/power_report.log

# Clock gate activity
# On the RTL the workload runs on the flat design with counters bound to it. On the final netlist the script
# reads the activity of power-report's workload run, and register-slack gives each ungated register's setup
# slack at SS. make ci runs the RTL form and make signoff the netlist form.
.PHONY: gate-activity register-slack
GATE_ACTIVITY_FINAL ?=
ifeq ($(GATE_ACTIVITY_FINAL),)
gate-activity:
	scripts/gate_activity.sh
else
gate-activity: register-slack
	@for file in workload.saif workload_reset.saif; do \
	  if [ ! -f $(FLOW_RUN_DIR)/activity/$$file ]; then echo "make gate-activity: run make power-report first"; exit 1; fi; \
	done
	GATE_ACTIVITY_BUILD=$(FLOW_RUN_DIR)/gate_activity GATE_ACTIVITY_SLACK=$(FLOW_RUN_DIR)/reports/register_slack_6_final.tsv \
	  scripts/gate_activity.sh $(FLOW_RUN_DIR)/6_final.v
endif

register-slack: $(FLOW_RUN_DIR)/6_final.odb $(FLOW_RUN_DIR)/6_final.spef
	mkdir -p $(FLOW_LOGS)
	$(BACKEND_OPENROAD) scripts/register_slack.tcl 2>&1 | tee $(FLOW_LOGS)/register_slack.log
