# Brotula-VMA sign-off configuration
include = "signoff/brotula_vma.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder; `make signoff BUILD=...` passes its own
[vars]
build = "build/flow"

[files]
synth = "$build/synth/brotula_vma.v"
odb = "$build/final/brotula_vma.odb"
gds = "$build/final/brotula_vma.gds"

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

# outputs that the protocol fixes
[[allow]]
what = "constant_output"
names = ["s2m_ndr_opcode", "s2m_drs_opcode"]
reason = "the block answers every write with Cmp on NDR and every read with MemData on DRS"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR, both with bit 0 low"

[[allow]]
what = "constant_output"
names = ["media_wr_id[9]"]
reason = "bit 9 of a media id marks a write id, and the write data port carries only writes"

[[allow]]
what = "unread_input"
names = ["m2s_req_opcode", "m2s_rwd_opcode"]
reason = "every Req opcode is served as a line read and every RwD opcode as a full-line write"

# reset pins, each through a two-flop synchronizer in every domain that uses it
[[crossing]]
scheme = "reset"
from = ["rst_clkdiv_n"]
to = ["u_clock_reset.u_core_sync_clkdiv.sync_first_stage"]
modes = ["func"]
reason = "asynchronous reset pin of the divider, synchronized in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_sync_core.sync_first_stage", "u_clock_reset.u_div2_sync_core.sync_first_stage", "u_clock_reset.u_div4_sync_core.sync_first_stage"]
modes = ["func"]
reason = "asynchronous functional reset pin, synchronized in each of the three domains"

[[crossing]]
scheme = "reset"
from = ["rst_div2_n"]
to = ["u_clock_reset.u_div2_sync_div2.sync_first_stage", "u_clock_reset.u_div4_sync_div2.sync_first_stage"]
modes = ["func"]
reason = "asynchronous media-link reset pin, synchronized in clk_div2 and clk_div4"

[[crossing]]
scheme = "reset"
from = ["rst_div4_n"]
to = ["u_clock_reset.u_div2_sync_div4.sync_first_stage", "u_clock_reset.u_div4_sync_div4.sync_first_stage"]
modes = ["func"]
reason = "asynchronous media-link reset pin, synchronized in clk_div2 and clk_div4"
