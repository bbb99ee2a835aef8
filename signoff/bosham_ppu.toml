# Bosham-PPU sign-off configuration
include = "signoff/bosham_ppu.limits.toml"
design = "design.json"
patience = 4

# Flow run to judge
[vars]
run = "main"

[files]
synth = "build/flow/$run/1_synth.v"
odb = "build/flow/$run/6_final.odb"
gds = "build/flow/$run/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Project overwrite model of the row and coefficient macro
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches eight chains after global placement"

[power]
workload = "test=workload"

# Hold margin for the chip
# The block is placed sixteen times, and a chip's flat timing reads hold inside a block 4 to 6 ps worse than
# the block alone, so every corner in both modes keeps 6 ps on top of the clock uncertainty.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Power at SS on the workload run
# Release 1.2 gates the macro clocks to one edge per access and the enabled registers with their leaf branches,
# against 66.4 mW in release 1.1 on the same held workload run at 943 ps (specification, section Clock gating
# plan of release 1.2).
[[goal]]
figure = "power_mw"
max = 58.0

# Hand-off views
# The LEF, the timing models and the standalone SDCs in views/ are copies of those that make handoff writes
# from the final layout (make views); each must equal the one just built.
[[rebuilt]]
committed = "views/bosham_ppu.lef"
built = "build/flow/$run/handoff/bosham_ppu.lef"

[[rebuilt]]
committed = "views/bosham_ppu_*.lib"
built = "build/flow/$run/handoff/bosham_ppu_*.lib"

[[rebuilt]]
committed = "views/bosham_ppu_*.sdc"
built = "build/flow/$run/handoff/bosham_ppu_*.sdc"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on pclk where a scan chain passes from the pclk flops to the clk flops"

[[allow]]
what = "constant_output"
names = ["res_data[31]", "apb_prdata[31]"]
reason = "bit 31 of a result word is 0, and no register has a field in bit 31"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "row_data[31]", "row_data[63]", "row_data[95]", "row_data[127]",
  "row_data[159]", "row_data[191]", "row_data[223]", "row_data[255]"]
reason = "registers are word aligned, and bit 31 of each 32-bit row column is ignored"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "rst_n enters the clk domain only through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "prst_n enters the pclk domain only through the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.pending", "u_regs.acknowledge", "u_regs.active", "u_regs.interrupt"]
reason = "request and acknowledge levels of the four-phase register handshake, the core's out-of-reset level and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_wdata"]
to = ["u_regs.access_write", "u_regs.access_word", "u_regs.access_wdata"]
reason = "held in pclk while the request is high, and captured in clk only after the synchronized request is seen high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_register", "u_regs.error_register"]
to = ["u_apb_bridge.read_data", "u_apb_bridge.error"]
reason = "written in clk at the edge that raises the acknowledge and held until the next request, and captured in pclk only once the synchronized acknowledge is high"

# Faults of the project's own checks
# Each is planted in sign-off's copy of the project and its build. The damage scripts refuse a database that
# lies outside the copy.
[[fault]]
name = "reset_pin_to_port"
patch = "tests/faults/reset_pin_to_port.patch"
command = "make check-resets"
says = "instead of the asserted 1: w:rst_n"

[[fault]]
name = "lockup_phase"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/lockup_phase.tcl"
command = "make check-scan FLOW_RUN=$run"
says = "scan_shift: FAIL (trace clean, simulation failed)"
needs = ["build/flow/$run/6_final.odb"]
release = true

[[fault]]
name = "icg_test_enable"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/icg_test_enable.tcl"
command = "make check-scan FLOW_RUN=$run"
says = "scan_shift: clock gate u_res_egress.u_output_gate.u_icg on clk, FAIL"
needs = ["build/flow/$run/6_final.odb"]
release = true

[[fault]]
name = "sticky_macro_enable"
patch = "tests/faults/sticky_macro_enable.patch"
command = "make gate-activity"
says = "gate_activity: Macro check: FAIL, 10 of 10 macro clock pins see more rising edges than accesses"

[[fault]]
name = "result_data_reset"
patch = "tests/faults/result_data_reset.patch"
command = "scripts/four_state.sh"
says = "four_state: res_data unknown in"

[[fault]]
name = "clock_lvt"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/clock_lvt.tcl"
command = "FLOW_STAGE=6_final FLOW_RUN_DIR=build/flow/$run PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NUM_CORES=4 openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl"
says = "FAIL: core clock insertion delay"
needs = ["build/flow/$run/6_final.odb", "build/flow/$run/6_final.spef"]
release = true

[[fault]]
name = "clock_mean_shift"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/clock_mean_shift.tcl"
command = "FLOW_STAGE=6_final FLOW_RUN_DIR=build/flow/$run PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NUM_CORES=4 openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl"
says = "FAIL: register mean"
needs = ["build/flow/$run/6_final.odb", "build/flow/$run/6_final.spef"]
release = true

[[fault]]
name = "slvt_share"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/slvt_share.tcl"
command = "FLOW_STAGE=6_final FLOW_RUN_DIR=build/flow/$run PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl"
says = "FAIL SLVT share"
needs = ["build/flow/$run/6_final.odb"]
release = true

[[fault]]
name = "signal_m8"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/signal_m8.tcl"
command = "FLOW_STAGE=6_final FLOW_RUN_DIR=build/flow/$run PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl"
says = "FAIL signal routing layers"
needs = ["build/flow/$run/6_final.odb"]
release = true

[[fault]]
name = "revision_pair_split"
build = "FLOW_RUN_DIR=build/flow/$run openroad -no_init -no_splash -threads 4 -exit tests/faults/revision_pair_split.tcl"
command = "FLOW_STAGE=6_final FLOW_RUN_DIR=build/flow/$run PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl"
says = "FAIL revision group: bit 0 split"
needs = ["build/flow/$run/6_final.odb"]
release = true
