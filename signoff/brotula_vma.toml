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
