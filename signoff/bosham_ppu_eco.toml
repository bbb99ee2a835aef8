# Bosham-PPU metal-only ECO sign-off configuration
include = "signoff/bosham_ppu.limits.toml"
design = "build/flow/eco_$eco/design.json"
patience = 4

# Change to judge and the release build it starts from
[vars]
eco = "rehearsal"
base = "main"

# make eco writes the synthesized patched RTL, the layout and a design description that names the patched RTL
# and bench, so equiv, rtl and gatesim judge the layout against the change.
[files]
synth = "build/flow/eco_$eco/1_synth.v"
odb = "build/flow/eco_$eco/6_final.odb"
gds = "build/flow/eco_$eco/6_final.gds"

# Metal-only change
# The layers listed are held: wires, vias and fill on them must equal the release's, so their masks are
# reused. They are the layers that make eco prints as kept for the change, every metal and cut above M5 when
# the changed nets are routed on M2 to M5, since a via counts on its cut and on the metals of its enclosures.
[frozen]
start = "build/flow/$base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change reconnects spare cells and tie cells of the release layout in metal, and reroutes only the nets whose pins changed, on M2 to M5"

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

# Release base check
# The stage compares the rebuilt start with the committed digest of the release's base layers, wires and tool
# versions. A digest that claims another thread count must stop it.
[[fault]]
name = "base_digest_mismatch"
patch = "tests/faults/base_digest_mismatch.patch"
command = "make eco-base-check"
says = "threads: committed 8, built 12"
needs = ["build/flow/$base/6_final.odb"]
