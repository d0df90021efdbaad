# Brotula-VMA sign-off configuration
include = "signoff/brotula_vma.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/brotula_vma.v"
odb = "build/flow/final/brotula_vma.odb"
gds = "build/flow/final/brotula_vma.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan shift: every pin against scan_clk with a 2 ns tester budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan pins are idle in func and timed on clk_core like the west edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# drivers and loads that the specification chooses for every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs: two from the kit with its models, one with our own model
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after floorplan and global placement"
