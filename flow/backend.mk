# Bosham-PPU flow targets after placement

ifndef FLOW_RUN_DIR
include flow/flow.mk
endif

# Pin the thread count
# The detailed router's result depends on it, and the recorded runs used 12.
NUM_CORES ?= 12
BACKEND_OPENROAD = FLOW_RUN_DIR=$(abspath $(FLOW_RUN_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit
BACKEND_COMMON := flow/common.tcl flow/settings.tcl flow/backend.tcl constraints/func.sdc
CLOCK_CHECK_INPUTS := scripts/clock_report.tcl flow/scan_chains.tcl $(BACKEND_COMMON)

CTS_INPUTS := $(FLOW_RUN_DIR)/3_3_clone.odb flow/cts.tcl $(BACKEND_COMMON)
GRT_INPUTS := $(FLOW_RUN_DIR)/4_1_cts.odb flow/global_route.tcl $(BACKEND_COMMON)
DRT_INPUTS := $(FLOW_RUN_DIR)/5_1_grt.odb flow/detail_route.tcl $(BACKEND_COMMON)
ECO_INPUTS := $(FLOW_RUN_DIR)/5_2_route.odb flow/eco.tcl flow/eco_round.tcl flow/eco_route.tcl flow/extract.tcl $(BACKEND_COMMON)
FINAL_INPUTS := $(FLOW_RUN_DIR)/5_3_eco.odb flow/final.tcl $(BACKEND_COMMON)

BACKEND_TARGETS := $(addprefix $(FLOW_RUN_DIR)/,4_1_cts.odb 4_1_cts_clock.ok 5_1_grt.odb 5_2_route.odb 5_3_eco.odb 6_final.gds \
  6_final_clock.ok)
$(BACKEND_TARGETS): SHELL := /bin/bash
$(BACKEND_TARGETS): .SHELLFLAGS := -o pipefail -c

.PHONY: flow-cts flow-route flow-eco flow-final backend-force

flow-cts: $(FLOW_RUN_DIR)/4_1_cts.odb $(FLOW_RUN_DIR)/4_1_cts_clock.ok
flow-route: flow-cts $(FLOW_RUN_DIR)/5_2_route.odb
flow-eco: flow-route $(FLOW_RUN_DIR)/5_3_eco.odb
flow-final: flow-eco $(FLOW_RUN_DIR)/6_final.gds $(FLOW_RUN_DIR)/6_final_clock.ok

# Content stamps
# A stage is redone when the md5 of its inputs changes, not their dates. The stamp is rewritten only when the
# hash differs, so an input that is touched or rebuilt unchanged leaves the stages after it alone.
define content_stamp
$(FLOW_RUN_DIR)/$(1).md5: $(2) backend-force
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,4_1_cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,4_1_cts_clock,$(FLOW_RUN_DIR)/4_1_cts.odb $(CLOCK_CHECK_INPUTS)))
$(eval $(call content_stamp,5_1_grt,$(GRT_INPUTS)))
$(eval $(call content_stamp,5_2_route,$(DRT_INPUTS)))
$(eval $(call content_stamp,5_3_eco,$(ECO_INPUTS)))
$(eval $(call content_stamp,6_final,$(FINAL_INPUTS)))
$(eval $(call content_stamp,6_final_clock,$(FLOW_RUN_DIR)/6_final.gds $(CLOCK_CHECK_INPUTS)))

backend-force:

# Run one stage and time it
# The stage's own status is kept past the timing line, so that a failed stage or check stops make.
define run_stage
	mkdir -p $(FLOW_LOGS)
	start=$$(date +%s); $(3) $(BACKEND_OPENROAD) $(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log; status=$$?; \
	  echo "Stage $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/$(1).log; exit $$status
endef

# Clock tree
$(FLOW_RUN_DIR)/4_1_cts.odb: $(FLOW_RUN_DIR)/4_1_cts.md5
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(FLOW_RUN_DIR)/4_1_cts_clock.ok: $(FLOW_RUN_DIR)/4_1_cts_clock.md5
	$(call run_stage,clock_4_1_cts,scripts/clock_report.tcl,FLOW_STAGE=4_1_cts)
	touch $@

# Global and detailed route
$(FLOW_RUN_DIR)/5_1_grt.odb: $(FLOW_RUN_DIR)/5_1_grt.md5
	$(call run_stage,5_1_grt,flow/global_route.tcl)

$(FLOW_RUN_DIR)/5_2_route.odb: $(FLOW_RUN_DIR)/5_2_route.md5
	$(call run_stage,5_2_route,flow/detail_route.tcl)

# Routed hold repair
$(FLOW_RUN_DIR)/5_3_eco.odb: $(FLOW_RUN_DIR)/5_3_eco.md5
	$(call run_stage,5_3_eco,flow/eco.tcl)

# Final database, netlist and GDS
$(FLOW_RUN_DIR)/6_final.gds: $(FLOW_RUN_DIR)/6_final.md5
	$(call run_stage,6_final,flow/final.tcl)

$(FLOW_RUN_DIR)/6_final_clock.ok: $(FLOW_RUN_DIR)/6_final_clock.md5
	$(call run_stage,clock_6_final,scripts/clock_report.tcl,FLOW_STAGE=6_final)
	touch $@
