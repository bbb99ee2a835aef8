# Bosham-PPU flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_RUN ?= main
FLOW_RUN_DIR := build/flow/$(FLOW_RUN)
FLOW_ORFS_DIR := $(abspath $(FLOW_RUN_DIR))/orfs
FLOW_NETLIST := $(FLOW_ORFS_DIR)/results/asap7/bosham_ppu/base/1_2_yosys.v
FLOW_LOGS := $(FLOW_RUN_DIR)/logs

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_COMMON := flow/common.tcl flow/settings.tcl
FLOW_OPENROAD = FLOW_RUN_DIR=$(abspath $(FLOW_RUN_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -threads 8 -exit

FLOW_STAGES := $(addprefix $(FLOW_RUN_DIR)/,1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb \
  3_1_global_place.odb 3_1_shift.ok 3_2_detail_place.odb 3_3_clone.odb)
$(FLOW_STAGES) flow-timing check-floorplan flow-image flow-congestion spare-report: SHELL := /bin/bash
$(FLOW_STAGES) flow-timing check-floorplan flow-image flow-congestion spare-report: .SHELLFLAGS := -o pipefail -c

.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-detail flow-clone flow-timing check-floorplan flow-image \
  flow-congestion spare-report flow-clean

flow-synth: $(FLOW_RUN_DIR)/1_synth.v
flow-floorplan: $(FLOW_RUN_DIR)/2_1_floorplan.odb
flow-scan: $(FLOW_RUN_DIR)/2_2_scan.odb
flow-pdn: $(FLOW_RUN_DIR)/2_3_pdn.odb
flow-place: $(FLOW_RUN_DIR)/3_1_global_place.odb $(FLOW_RUN_DIR)/3_1_shift.ok check-floorplan
flow-detail: $(FLOW_RUN_DIR)/3_2_detail_place.odb
flow-clone: $(FLOW_RUN_DIR)/3_3_clone.odb

# Content stamps
# A stage is redone when the md5 of its inputs changes, not their dates, so a checkout laid anew over a
# kept build folder reruns nothing. The stamp is rewritten only when the hash differs.
define flow_stamp
$(FLOW_RUN_DIR)/$(1).md5: $(2) flow-force
	@mkdir -p $(FLOW_RUN_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS := $(FLOW_RUN_DIR)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/spares.tcl constraints/func.sdc \
  $(FLOW_COMMON)
SCAN_INPUTS := $(FLOW_RUN_DIR)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
PDN_INPUTS := $(FLOW_RUN_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
GLOBAL_PLACE_INPUTS := $(FLOW_RUN_DIR)/2_3_pdn.odb flow/global_place.tcl flow/pins.tcl flow/scan_chains.tcl \
  flow/spares.tcl constraints/func.sdc $(FLOW_COMMON)
SHIFT_CHECK_INPUTS := $(FLOW_RUN_DIR)/3_1_global_place.odb flow/check_mode.tcl constraints/shift.sdc $(FLOW_COMMON)
DETAIL_PLACE_INPUTS := $(FLOW_RUN_DIR)/3_1_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)
CLONE_INPUTS := $(FLOW_RUN_DIR)/3_2_detail_place.odb flow/clone.tcl flow/scan_chains.tcl $(FLOW_COMMON)

$(eval $(call flow_stamp,1_synth,$(SYNTH_INPUTS)))
$(eval $(call flow_stamp,2_1_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_stamp,2_2_scan,$(SCAN_INPUTS)))
$(eval $(call flow_stamp,2_3_pdn,$(PDN_INPUTS)))
$(eval $(call flow_stamp,3_1_global_place,$(GLOBAL_PLACE_INPUTS)))
$(eval $(call flow_stamp,3_1_shift,$(SHIFT_CHECK_INPUTS)))
$(eval $(call flow_stamp,3_2_detail_place,$(DETAIL_PLACE_INPUTS)))
$(eval $(call flow_stamp,3_3_clone,$(CLONE_INPUTS)))

.PHONY: flow-force
flow-force:

# Synthesis
$(FLOW_RUN_DIR)/1_synth.v: $(FLOW_RUN_DIR)/1_synth.md5
	mkdir -p $(FLOW_LOGS)
	md5sum rtl/*.v > $(FLOW_RUN_DIR)/1_synth_rtl.md5
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS_DIR) \
	  NUM_CORES=8 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_NETLIST) 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_ORFS_DIR)/reports/asap7/bosham_ppu/base/synth_stat.txt $(FLOW_RUN_DIR)/1_synth_stat.txt

# Floorplan, scan swap and power grid
$(FLOW_RUN_DIR)/2_1_floorplan.odb: $(FLOW_RUN_DIR)/2_1_floorplan.md5
	mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_1_floorplan.log

$(FLOW_RUN_DIR)/2_2_scan.odb: $(FLOW_RUN_DIR)/2_2_scan.md5
	$(FLOW_OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_LOGS)/2_2_scan.log

$(FLOW_RUN_DIR)/2_3_pdn.odb: $(FLOW_RUN_DIR)/2_3_pdn.md5
	$(FLOW_OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/2_3_pdn.log

# Placement
$(FLOW_RUN_DIR)/3_1_global_place.odb: $(FLOW_RUN_DIR)/3_1_global_place.md5
	$(FLOW_OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_global_place.log

$(FLOW_RUN_DIR)/3_1_shift.ok: $(FLOW_RUN_DIR)/3_1_shift.md5
	FLOW_MODE=shift FLOW_STAGE=3_1_global_place $(FLOW_OPENROAD) flow/check_mode.tcl 2>&1 | tee $(FLOW_LOGS)/3_1_shift_check.log
	touch $@

$(FLOW_RUN_DIR)/3_2_detail_place.odb: $(FLOW_RUN_DIR)/3_2_detail_place.md5
	$(FLOW_OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_2_detail_place.log

$(FLOW_RUN_DIR)/3_3_clone.odb: $(FLOW_RUN_DIR)/3_3_clone.md5
	$(FLOW_OPENROAD) flow/clone.tcl 2>&1 | tee $(FLOW_LOGS)/3_3_clone.log

# Placed timing in both modes
FLOW_TIMING_STAGE ?= 3_3_clone
flow-timing: $(FLOW_RUN_DIR)/$(FLOW_TIMING_STAGE).odb flow/timing.tcl
	for mode in func shift; do \
	  FLOW_MODE=$$mode FLOW_STAGE=$(FLOW_TIMING_STAGE) $(FLOW_OPENROAD) flow/timing.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/timing_$(FLOW_TIMING_STAGE)_$$mode.log || exit 1; \
	done

# Floorplan and scan targets
FLOW_CHECK_STAGE ?= 3_1_global_place
check-floorplan: $(FLOW_RUN_DIR)/$(FLOW_CHECK_STAGE).odb scripts/check_floorplan.tcl
	FLOW_STAGE=$(FLOW_CHECK_STAGE) $(FLOW_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

flow-clean:
	rm -rf $(FLOW_RUN_DIR)

# Layout picture
FLOW_IMAGE_STAGE ?= 3_3_clone
FLOW_IMAGE_WIDTH ?= 640
flow-image: $(FLOW_RUN_DIR)/$(FLOW_IMAGE_STAGE).odb flow/layout_image.tcl
	FLOW_STAGE=$(FLOW_IMAGE_STAGE) FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(FLOW_OPENROAD) flow/layout_image.tcl 2>&1 | tee $(FLOW_LOGS)/image_$(FLOW_IMAGE_STAGE).log

# Global route congestion
flow-congestion: $(FLOW_RUN_DIR)/$(FLOW_TIMING_STAGE).odb flow/congestion.tcl
	FLOW_STAGE=$(FLOW_TIMING_STAGE) $(FLOW_OPENROAD) flow/congestion.tcl 2>&1 | tee $(FLOW_LOGS)/congestion_$(FLOW_TIMING_STAGE).log

# Spare cluster report and map
FLOW_SPARE_STAGE ?= 3_1_global_place
spare-report: $(FLOW_RUN_DIR)/$(FLOW_SPARE_STAGE).odb scripts/spare_report.tcl flow/layout_image.tcl
	FLOW_STAGE=$(FLOW_SPARE_STAGE) $(FLOW_OPENROAD) scripts/spare_report.tcl 2>&1 | tee $(FLOW_LOGS)/spare_report_$(FLOW_SPARE_STAGE).log
	FLOW_STAGE=$(FLOW_SPARE_STAGE) FLOW_IMAGE_NAME=spare_map FLOW_IMAGE_HIGHLIGHT='spare_*' FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/layout_image.tcl 2>&1 | tee $(FLOW_LOGS)/spare_map_$(FLOW_SPARE_STAGE).log
