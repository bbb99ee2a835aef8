# Bosham-PPU metal-only ECO

ifndef FLOW_RUN_DIR
include flow/flow.mk
endif

# Base and change
# The base is the final database of the flow's own run, which make rebuilds from the committed files when it is
# missing or stale. Another run's database (ECO_BASE_RUN) is taken as it is.
ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_DIR := build/flow/eco_$(ECO)
ECO_LOGS := $(ECO_DIR)/logs
ECO_BASE_RUN ?= $(FLOW_RUN)
ECO_BASE_DIR := build/flow/$(ECO_BASE_RUN)
ifeq ($(ECO_BASE_RUN),$(FLOW_RUN))
ECO_BASE_BUILD := flow-final
endif

# The route of the changed nets depends on the thread count like the flow's own, so it is pinned too.
ECO_THREADS ?= 4

# Route layers
# Changed nets are routed on M2 to M5, so that a change touches no more masks than it needs. A change that the
# router cannot close there can be given M2-M7, the flow's own range.
ECO_ROUTE_LAYERS ?= M2-M5

# An edit script and its changed nets can be given in place of the functional patch, for example to try the
# route on a layout without spares.
ECO_EDIT ?=
ECO_NETS ?=

ECO_OPENROAD = FLOW_RUN_DIR=$(abspath $(ECO_DIR)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(ECO_THREADS) ECO_BASE_DB=$(abspath $(ECO_BASE_DIR))/6_final.odb ECO_EDIT=$(abspath $(ECO_DIR))/eco_edit.tcl \
  ECO_NETS=$(abspath $(ECO_DIR))/eco_nets.txt ECO_ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

ECO_TARGETS := eco eco-name eco-change eco-base-check base-digest eco-source eco-synth eco-patch eco-layout eco-design eco-bench
$(ECO_TARGETS): SHELL := /bin/bash
$(ECO_TARGETS): .SHELLFLAGS := -o pipefail -c
.PHONY: $(ECO_TARGETS)

# Run one step and time it
define eco_step
	@echo "make eco: $(1)"
	@mkdir -p $(ECO_LOGS)
	start=$$(date +%s); $(2) 2>&1 | tee $(ECO_LOGS)/$(1).log; status=$$?; \
	  echo "make eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/$(1).log $(ECO_LOGS)/steps.log; \
	  exit $$status
endef

# Whole stage
eco: eco-change $(ECO_BASE_BUILD)
	@mkdir -p $(ECO_LOGS)
	@rm -f $(ECO_LOGS)/steps.log
	start=$$(date +%s); \
	for step in eco-base-check eco-source eco-synth eco-patch eco-layout eco-design; do \
	  step_start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "make eco: $(ECO) stopped in $$step"; exit 1; }; \
	  echo "make eco: $$step took $$(( $$(date +%s) - step_start )) s" >> $(ECO_LOGS)/steps.log; \
	done; \
	echo "make eco: $(ECO) took $$(( $$(date +%s) - start )) s, by step:"; \
	sed 's/^make eco: /  /' $(ECO_LOGS)/steps.log
	@echo "make eco: wrote $(ECO_DIR)/6_final.{odb,v,spef,gds} and $(ECO_DIR)/design.json"

eco-name:
	@if [ -z "$(ECO)" ]; then echo "make eco: name the change, for example make eco ECO=rehearsal"; exit 1; fi

eco-change: eco-name
	@if [ ! -f $(ECO_SOURCE)/rtl.patch ]; then echo "make eco: $(ECO_SOURCE)/rtl.patch does not exist"; exit 1; fi

# Base-layer digest
# The release commits the digest of its final database. A rebuild with another thread count, tool version,
# placement or route stops the stage before anything is changed.
BASE_DIGEST := views/base_layers.digest
BASE_DIGEST_WORK := build/flow/eco_base
DIGEST_OPENROAD = DIGEST_DB=$(abspath $(ECO_BASE_DIR))/6_final.odb DIGEST_WORK=$(abspath $(BASE_DIGEST_WORK)) \
  DIGEST_THREADS=$(NUM_CORES) openroad -no_init -no_splash -threads 1 -exit
base-digest: $(ECO_BASE_BUILD)
	DIGEST_OUT=$(abspath $(BASE_DIGEST)) $(DIGEST_OPENROAD) scripts/base_digest.tcl

eco-base-check:
	mkdir -p $(BASE_DIGEST_WORK)
	DIGEST_COMPARE=$(abspath $(BASE_DIGEST)) $(DIGEST_OPENROAD) scripts/base_digest.tcl 2>&1 | tee $(BASE_DIGEST_WORK)/base_check.log

# Patched copy of the sources
# The copy is a small project root of its own, so the bench script runs there unchanged. A reject stops it.
ECO_BENCH_DATA = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["data"]))')
eco-source: eco-change
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src $(ECO_LOGS)
	cp -r rtl tb $(ECO_DIR)/src/
	for path in $(ECO_BENCH_DATA); do mkdir -p $(ECO_DIR)/src/$$(dirname $$path); cp -r $$path $(ECO_DIR)/src/$$path; done
	for patch in rtl tb; do \
	  if [ -f $(ECO_SOURCE)/$$patch.patch ]; then \
	    echo "make eco: applying $(ECO_SOURCE)/$$patch.patch"; \
	    (cd $(ECO_DIR)/src && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	      -i $(abspath $(ECO_SOURCE))/$$patch.patch) || { echo "make eco: $(ECO_SOURCE)/$$patch.patch does not apply"; exit 1; }; \
	  fi; \
	done
	python3 flow/metal_eco/eco_design.py --source $(ECO_DIR)/src --output $(ECO_DIR)/src/design.json

# Synthesis of the patched RTL
ECO_SYNTH_NETLIST := $(abspath $(ECO_DIR))/orfs/results/asap7/bosham_ppu/base/1_2_yosys.v
eco-synth: eco-name
	rm -rf $(ECO_DIR)/orfs
	$(call eco_step,synth,$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_DIR))/orfs \
	  RTL_DIR=$(abspath $(ECO_DIR))/src/rtl NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ECO_SYNTH_NETLIST))
	cp $(ECO_SYNTH_NETLIST) $(ECO_DIR)/1_synth.v

# Functional patch on the spares
eco-patch: eco-name
	$(call eco_step,base_views,$(ECO_OPENROAD) flow/metal_eco/write_base.tcl)
ifeq ($(ECO_EDIT),)
	$(call eco_step,spares,LIST_DB=$(abspath $(ECO_BASE_DIR))/6_final.odb LIST_OUT=$(abspath $(ECO_DIR))/spares.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/metal_eco/list_spares.tcl)
	mkdir -p $(ECO_DIR)/patch
	$(call eco_step,functional_patch,python3 flow/metal_eco/functional_patch.py --base $(ECO_DIR)/base.v \
	  --patched $(ECO_DIR)/1_synth.v --spares $(ECO_DIR)/spares.txt --out $(ECO_DIR)/patch --name eco_$(ECO))
	cp $(ECO_DIR)/patch/functional_edits.tcl $(ECO_DIR)/eco_edit.tcl
	cp $(ECO_DIR)/patch/functional_nets.txt $(ECO_DIR)/eco_nets.txt
else
	cp $(ECO_EDIT) $(ECO_DIR)/eco_edit.tcl
	cp $(ECO_NETS) $(ECO_DIR)/eco_nets.txt
endif

# Metal-only change of the layout
# Only the changed nets are routed. Every other net is held as special wiring in a session of the router
# alone, and the new wires are encoded into the edited database. That layout is checked around the nets of
# the round. Round 1 routes every changed net; only the nets of its misses are routed in the next round, with
# the held signal nets beside a miss (eco_route_nets.txt grows by them) or a blockage where the held side is a
# clock net, eight rounds at most, and the others keep their wires, each compared with the router's wires of
# its round. The result is compared wire by wire with the base.
HELD_WIRES = python3 flow/metal_eco/held_wires.py
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_ROUTE_NETS = $(ECO_DIR)/eco_route_nets.txt
ECO_ROUND_NETS = $(ECO_DIR)/eco_round_nets.txt
ECO_ROUTE_OPENROAD = ECO_CHANGED=$(abspath $(ECO_ROUTE_NETS)) $(subst /eco_nets.txt,/eco_round_nets.txt,$(ECO_OPENROAD))
ECO_ROUNDS = 8
eco-layout: eco-name
	$(call eco_step,apply_edit,$(ECO_OPENROAD) flow/metal_eco/apply_edit.tcl)
	rm -f $(ECO_DIR)/eco_blockages.txt $(ECO_DIR)/eco_round.odb $(ECO_DIR)/eco_round.def $(ECO_DIR)/eco_kept_nets.txt
	rm -f $(ECO_LOGS)/hold_wires_*.log $(ECO_LOGS)/route_*.log $(ECO_LOGS)/place_wires_*.log $(ECO_LOGS)/transfer_*.log
	cp $(ECO_DIR)/eco_nets.txt $(ECO_ROUTE_NETS)
	cp $(ECO_DIR)/eco_nets.txt $(ECO_ROUND_NETS)
	start=$$(date +%s); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "make eco: route round $$round"; \
	  layout=$(ECO_DIR)/eco_edit.def; [ $$round -gt 1 ] && layout=$(ECO_DIR)/eco_round.def; \
	  $(HELD_WIRES) hold --lef $(ECO_TECH_LEF) --changed $(ECO_ROUND_NETS) $$layout $(ECO_DIR)/eco_held.def 2>&1 \
	    | tee $(ECO_LOGS)/hold_wires_$$round.log || exit 1; \
	  $(ECO_ROUTE_OPENROAD) flow/metal_eco/route_nets.tcl 2>&1 | tee $(ECO_LOGS)/route_$$round.log || exit 1; \
	  $(HELD_WIRES) wires --lef $(ECO_TECH_LEF) --changed $(ECO_ROUND_NETS) $(ECO_DIR)/eco_routed.def \
	    $(ECO_DIR)/eco_wires.txt || exit 1; \
	  ECO_ROUND=$$round $(ECO_ROUTE_OPENROAD) flow/metal_eco/place_wires.tcl 2>&1 | tee $(ECO_LOGS)/place_wires_$$round.log; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$round -eq $(ECO_ROUNDS) ]; then echo "make eco: the changed nets were not routed clean"; exit 1; fi; \
	  if grep -qv '^#' $(ECO_DIR)/eco_kept_nets.txt; then \
	    $(HELD_WIRES) transfer --lef $(ECO_TECH_LEF) --changed $(ECO_DIR)/eco_kept_nets.txt $(ECO_DIR)/eco_routed.def \
	      $(ECO_DIR)/eco_round.def 2>&1 | tee $(ECO_LOGS)/transfer_$$round.log || exit 1; \
	  fi; \
	done; \
	echo "make eco: route took $$(( $$(date +%s) - start )) s in $$round rounds" | tee -a $(ECO_LOGS)/steps.log
	$(call eco_step,compare_wires,$(HELD_WIRES) transfer --lef $(ECO_TECH_LEF) --changed $(ECO_ROUND_NETS) \
	  $(ECO_DIR)/eco_routed.def $(ECO_DIR)/6_final.def && $(HELD_WIRES) compare --lef $(ECO_TECH_LEF) \
	  --changed $(ECO_ROUTE_NETS) --layers $(ECO_DIR)/eco_layers.txt $(ECO_DIR)/base.def $(ECO_DIR)/6_final.def)
	$(call eco_step,final,$(ECO_OPENROAD) flow/metal_eco/final_views.tcl)
	@echo "make eco: held layers for [frozen] = [$$(sed 's/.*/"&"/' $(ECO_DIR)/eco_layers.txt | paste -sd, | sed 's/,/, /g')]"

# Design description for sign-off
# It names the patched RTL and bench, so the rtl and gatesim checks judge the layout against the change.
eco-design: eco-name
	$(call eco_step,design,python3 flow/metal_eco/eco_design.py --source $(ECO_DIR)/src --prefix $(ECO_DIR)/src \
	  --output $(ECO_DIR)/design.json)

# Patched bench on the patched RTL
# Without ECO, every change in eco/ is run.
ECO_NAMES = $(if $(ECO),$(ECO),$(patsubst eco/%/rtl.patch,%,$(wildcard eco/*/rtl.patch)))
eco-bench:
	@if [ -z "$(ECO_NAMES)" ]; then echo "make eco-bench: no change in eco/"; fi
	for name in $(ECO_NAMES); do \
	  $(MAKE) --no-print-directory eco-source ECO=$$name || exit 1; \
	  (cd build/flow/eco_$$name/src && BENCH_BUILD=$(abspath build/flow)/eco_$$name/bench tb/run_bench.sh) || exit 1; \
	done
