# Brotula-VMA, the specification's limits
kind = "block"
kit = "asap7"

# cell-count ceiling at synthesis, twice the first estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR drop is judged with 3 mW in each SRAM macro
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0, fakeram7_64x256 = 3.0 }

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.0706]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 4.704
uncertainty_ns = [0.008, 0.1412]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# west: CXL controller on clk_core
[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# east: media data on clk_div2
[[timing.port]]
name = ["media_wr_*", "media_rd_*"]
modes = ["func"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# east: media command and completion queues on clk_div4
[[timing.port]]
name = ["media_cmd_*", "media_cpl_*"]
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]

# south: AXI4-Lite registers on clk_div2
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]

# south: divider phase outputs on clk_core
[[timing.port]]
name = ["div2_phase", "div4_phase"]
modes = ["func"]
output_ns = [0.0, 0.47]

# one 64-byte line per two core cycles in each direction, sustained
[[goal]]
figure = "bench_read_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_write_cycles_per_line"
max = 2.0

# uncontended latencies fixed by the architecture, in core cycles
[[goal]]
figure = "bench_read_return_cycles"
max = 8

[[goal]]
figure = "bench_poison_cycles"
max = 640

# outline at RTL freeze: 52% starting utilization, height 1.2 times width (216 x 259.2 um)
[[goal]]
figure = "die_area_um2"
max = 56000
