# Bosham-PPU sign-off configuration
include = "signoff/bosham_ppu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/main/1_synth.v"
odb = "build/flow/main/6_final.odb"
gds = "build/flow/main/6_final.gds"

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
