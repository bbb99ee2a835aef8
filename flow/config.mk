# Bosham-PPU synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = bosham_ppu
export DESIGN_NICKNAME = bosham_ppu
# A metal-only ECO synthesizes a patched copy of the RTL from its own folder.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries
# The first threshold gives the flops, ties and clock buffers. SLVT is kept for paths that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The kit's adder map (FAx1, HAxp5) is slow at this clock, so adders go to ABC as plain gates.
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
